# ============================================================================
# pre_grt.tcl: repair limits after global routing of the slice
# ============================================================================
# The scan-enable tree of placement ends in buffers with up to 76 loads. The
# estimate after global routing read those nets under 0.256 ns, within a 20%
# slew margin, where the extracted routing gave 0.361 ns (run 7 and again
# with the margin). A fanout limit of the flow's own splits them; sign-off
# sets none.
set ::env(SLEW_MARGIN) 20
set_max_fanout 32 [current_design]
