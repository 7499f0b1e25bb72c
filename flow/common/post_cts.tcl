# ============================================================================
# post_cts.tcl: port budgets against the built tree, then timing repair
# ============================================================================
# The flow builds the tree with SKIP_CTS_REPAIR_TIMING set. Reading the SDC
# again now lets at_mean_arrival refer the port delays to the tree's mean
# latency before setup and hold are repaired.

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
