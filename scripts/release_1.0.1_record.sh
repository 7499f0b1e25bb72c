#!/bin/bash
# ============================================================================
# release_1.0.1_record.sh: arguments that wrote runs/release_1.0.1.rst
# ============================================================================
# Usage: scripts/release_1.0.1_record.sh CACHE > runs/release_1.0.1.rst
# CACHE holds the fresh clone of release 1.0.1 (r101/) and its two logs,
# and release 1.0's clean clone (clean/), whose report.json files and
# hand-off folder the record compares with.
set -euo pipefail
cd "$(dirname "$0")/.."
cache=$1
python3 scripts/release_record.py --written-by "scripts/release_1.0.1_record.sh CACHE" --root "$cache/r101" --release 1.0.1 \
  --previous-record runs/release_1.0.rst --previous-folder "$cache/clean/build/handoff" \
  --previous-root "$cache/clean" --previous-name 1.0 \
  --log "$cache/r101_signoff.log" --log "$cache/r101_handoff.log" \
  --command 'make -j4 signoff SIGNOFF_FLAGS=--release' \
  --command 'make handoff' \
  --note "The clone was made at the release's commit into an empty folder, with the specification's locked limits beside it, and built there by the two commands alone, one after the other, with nothing done by hand before, between or after them. The flow ran every OpenROAD step with address-space randomisation off (flow/common/openroad_fixed_layout.sh), which is what changed since release 1.0 (runs/top_repeat.rst)." \
  --unchecked "runs/signoff.csv keeps run 14's figures, since no run with --record was made on the release. The release runs' record check passed against them." \
  --unchecked "The bad cases of the project's own checks (make bench-bad, reports-bad, scan-shift-bad, reset-xcheck-bad and the rest) were not run in the clone." \
  --unchecked "LVS: ASAP7 has no LVS deck, so sign-off traced each level's metal and vias to the cells' pins and extracted no device. The top's run does not look inside the partitions, which their own runs cover." \
  --unchecked "Figures that rest on an SRAM are estimates, since the fakeram views are typical-only abstracts with a 10% derate and empty GDS cells. The sensor has no layout, only its abstract." \
  --unchecked "Top mutant 24 survives in the sign-off command's count, which simulates only the main testbench. The counter preload testbench kills it in make bench-bad-issue_count_bit_11_stuck."
