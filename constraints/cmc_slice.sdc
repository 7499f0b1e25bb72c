# ============================================================================
# cmc_slice.sdc: timing constraints of the slice partition
# ============================================================================

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------
# Delays outside the partition, counted from the mean clock arrival at its
# registers. Times in ps.
set l2_budget           475
set link_budget_pct     70
set reset_budget_pct    60
set scan_budget_pct     40
set shift_budget_pct    40

# The top's tree aligns this partition's registers with its own, within
# 25 ps at every corner, early or late. What remains is added to the l2_
# output delay and to the maximum l2_ input delay, and taken as the negative
# minimum l2_ input delay.
set top_skew 25

# An l2_ input is launched outside the top from the top's reference register,
# and captured here through the top's tree and this partition's. In the flat
# assembly the launch is timed late and the capture early over the whole tree
# with no reconvergence credit for the part that the two share, since the
# launch is a port delay. This partition's own run sees that spread only over
# its own tree. The top's part (the top's mean insertion less this
# partition's) was 339 ps at SS on the routed top of run sd_2 (579.5 ps less
# 240.8 ps), so 5% early and 5% late on it give 34 ps, taken as 35. At FF it
# is taken as 212 ps, the SS figure scaled by the FF to SS ratio of the top's
# insertion in release 1.0.1 (0.63), which gives 21 ps; the flat run checks
# both. The l2_ inputs carry the spread on top of the skew: the SS figure on
# the maximum delay, for setup, and the FF figure on the minimum, for hold.
set top_ocv_late  35
set top_ocv_early 21

# ----------------------------------------------------------------------------
# Mode and corner
# ----------------------------------------------------------------------------
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
switch $mode {
  func    { set period 1111 }
  shift   { set period 10000 }
  default { error "cmc_slice.sdc: unknown mode $mode" }
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Hold scan_en to its mode's value so that each mode times only its own paths.
# The flow leaves it free (FLOW_SCAN_EN_FREE) so that placement and repair also
# see the shift paths at the functional period and fix their hold.
if {![info exists ::env(FLOW_SCAN_EN_FREE)] || !$::env(FLOW_SCAN_EN_FREE)} {
  if {$mode eq "shift"} {
    # Shift mode: scan_en is held high for the whole shift
    set_case_analysis 1 [get_ports scan_en]
  } else {
    # Functional mode: scan_en is held low
    set_case_analysis 0 [get_ports scan_en]
  }
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
# Timing models are written without a driver, since write_timing_model would
# fold the clock port's driver into every arc.
if {![info exists ::env(SDC_TIMING_MODEL)] || !$::env(SDC_TIMING_MODEL)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc port_group {direction pattern} {
  return [get_ports -quiet -filter "direction == $direction" $pattern]
}

set l2_inputs     [port_group input  l2_*]
set l2_outputs    [port_group output l2_*]
set link_inputs   [port_group input  {up_* down_*}]
set link_outputs  [port_group output {up_* down_*}]
set scan_inputs   [port_group input  {scan_en scan_in*}]
set scan_outputs  [port_group output scan_out*]
set reset_input   [get_ports rst_n]

if {$mode eq "shift"} {
  set shift_delay [expr {$period * $shift_budget_pct / 100.0}]
  set functional_inputs [concat $l2_inputs $link_inputs $reset_input $scan_inputs]
  set functional_outputs [concat $l2_outputs $link_outputs $scan_outputs]
  set_input_delay  {*}$outside -max $shift_delay $functional_inputs
  set_input_delay  {*}$outside -min 0 $functional_inputs
  set_output_delay {*}$outside -max $shift_delay $functional_outputs
  set_output_delay {*}$outside -min 0 $functional_outputs
} else {
  set link_delay  [expr {$period * $link_budget_pct / 100.0}]
  set reset_delay [expr {$period * $reset_budget_pct / 100.0}]
  set scan_delay  [expr {$period * $scan_budget_pct / 100.0}]

  # L2 channels
  set_input_delay  {*}$outside -max [expr {$l2_budget + $top_skew + $top_ocv_late}] $l2_inputs
  set_input_delay  {*}$outside -min [expr {-($top_skew + $top_ocv_early)}] $l2_inputs
  set_output_delay {*}$outside -max [expr {$l2_budget + $top_skew}] $l2_outputs
  set_output_delay {*}$outside -min 0 $l2_outputs

  # Links to the directory
  set_input_delay  {*}$outside -max $link_delay $link_inputs
  set_input_delay  {*}$outside -min 0 $link_inputs
  set_output_delay {*}$outside -max $link_delay $link_outputs
  set_output_delay {*}$outside -min 0 $link_outputs

  # Reset and scan
  set_input_delay  {*}$outside -max $reset_delay $reset_input
  set_input_delay  {*}$outside -min 0 $reset_input
  set_input_delay  {*}$outside -max $scan_delay $scan_inputs
  set_input_delay  {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max $scan_delay $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
}
