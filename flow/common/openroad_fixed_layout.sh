#!/bin/sh
# ============================================================================
# openroad_fixed_layout.sh: OpenROAD with address-space randomisation off
# ============================================================================
# Some of OpenROAD's steps visit objects in an order that follows their
# memory addresses, so with the kernel's address-space layout randomisation
# the tree stage of the top created the same cells in a different order from
# one run to the next: the same cells, nets and placement, with database ids
# swapped between them. Detailed routing visits nets by id, so the routed top,
# its parasitics and its timing views then differed between two builds of the
# same commit (runs/top_repeat.rst). The flow runs every OpenROAD step through
# this wrapper, so that such an order no longer changes from run to run. It
# can still change with what the process is given (a clone in another folder
# got the other order), so the top's tree-stage repair also runs in a process
# of its own (flow/common/cts_repair.tcl).
#
# If the kernel refuses to fix the layout (some container sandboxes forbid
# it), the step stops, since its result might not repeat. Only where no
# result is compared with another build (CI's placement-only runs) may
# FLOW_ALLOW_RANDOM_LAYOUT=1 let it run with the layout random, with a
# warning.
if ! setarch "$(uname -m)" -R true 2>/dev/null; then
  if [ "${FLOW_ALLOW_RANDOM_LAYOUT:-0}" = 1 ]; then
    echo "openroad_fixed_layout.sh: WARNING: setarch -R is refused here; OpenROAD runs with a random layout, and its results may not repeat" >&2
    exec openroad "$@"
  fi
  echo "openroad_fixed_layout.sh: setarch -R is refused here, so OpenROAD's results would not repeat; stopping" >&2
  exit 2
fi
exec setarch "$(uname -m)" -R openroad "$@"
