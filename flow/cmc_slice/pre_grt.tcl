# ============================================================================
# pre_grt.tcl: slew margin of the repair after global routing
# ============================================================================
# Set here rather than in config.mk, so that placement keeps its own repair.
# The estimate after global routing read the scan-enable nets under 0.32 ns
# where the extracted routing of run 7 gave 0.361 ns (76 loads on one
# buffer), so the repair aims 20% below the limit.
set ::env(SLEW_MARGIN) 20
