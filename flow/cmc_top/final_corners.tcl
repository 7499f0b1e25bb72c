# ============================================================================
# final_corners.tcl: routed slack with one SPEF read per corner
# ============================================================================
# The stock final report reads the extracted SPEF once, which leaves the fast
# corner's hold a few ps off sign-off's. The SPEF is read again for each
# corner before the metrics are reported a second time.

set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_metrics 6 "finish corners"

# Functional mode as sign-off reads it, with scan_en held low. Both corners
# share this session, so reg_clk takes the slow latency up to its gate at the
# fast corner too, and its hold reads pessimistic here.
set ::env(FLOW_SCAN_EN_FREE) 0
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

set report $::env(REPORTS_DIR)/6_final_corners.rpt
file delete -force $report
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    tee -append -file $report [list report_checks -path_delay $delay -scenes $corner \
      -group_path_count 10 -format end]
    tee -append -file $report [list report_checks -path_delay $delay -scenes $corner \
      -fields {slew cap fanout} -format full_clock_expanded]
  }
}
utl::info FLW 992 "final_corners: func slack of every corner written to $report"
