# ============================================================================
# bad_flat_channel.tcl: no timed path through the slices' l2_ input pins
# ============================================================================

# Every path through the slices' l2_ input pins is made false, so the flat
# run finds no timed path in that direction. The CHANNEL items must fail on
# it rather than print nothing.
set_false_path -through [get_pins -filter "direction == input" u_slice*/l2_*]
