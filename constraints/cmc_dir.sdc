# ============================================================================
# cmc_dir.sdc: timing constraints of the directory partition
# ============================================================================

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------
# Delays outside the partition, counted from the mean clock arrival at its
# registers. Times in ps.
set link_budget_pct     70
set command_budget_pct  50
set reset_budget_pct    70
set scan_budget_pct     40
set shift_budget_pct    40

# ----------------------------------------------------------------------------
# Mode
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
  default { error "cmc_dir.sdc: unknown mode $mode" }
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

set link_inputs     [port_group input  s?_*]
set link_outputs    [port_group output s?_*]
set command_inputs  [port_group input  {cmd_* done_*}]
set command_outputs [port_group output {cmd_* done_*}]
set scan_inputs     [port_group input  {scan_en scan_in*}]
set scan_outputs    [port_group output scan_out*]
set reset_input     [get_ports rst_n]

if {$mode eq "shift"} {
  set shift_delay [expr {$period * $shift_budget_pct / 100.0}]
  set functional_inputs [concat $link_inputs $command_inputs $reset_input $scan_inputs]
  set functional_outputs [concat $link_outputs $command_outputs $scan_outputs]
  set_input_delay  {*}$outside -max $shift_delay $functional_inputs
  set_input_delay  {*}$outside -min 0 $functional_inputs
  set_output_delay {*}$outside -max $shift_delay $functional_outputs
  set_output_delay {*}$outside -min 0 $functional_outputs
} else {
  set link_delay    [expr {$period * $link_budget_pct / 100.0}]
  set command_delay [expr {$period * $command_budget_pct / 100.0}]
  set reset_delay   [expr {$period * $reset_budget_pct / 100.0}]
  set scan_delay    [expr {$period * $scan_budget_pct / 100.0}]

  # Links to the four slices
  set_input_delay  {*}$outside -max $link_delay $link_inputs
  set_input_delay  {*}$outside -min 0 $link_inputs
  set_output_delay {*}$outside -max $link_delay $link_outputs
  set_output_delay {*}$outside -min 0 $link_outputs

  # Command and done queues of the top
  set_input_delay  {*}$outside -max $command_delay $command_inputs
  set_input_delay  {*}$outside -min 0 $command_inputs
  set_output_delay {*}$outside -max $command_delay $command_outputs
  set_output_delay {*}$outside -min 0 $command_outputs

  # Reset and scan
  set_input_delay  {*}$outside -max $reset_delay $reset_input
  set_input_delay  {*}$outside -min 0 $reset_input
  set_input_delay  {*}$outside -max $scan_delay $scan_inputs
  set_input_delay  {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max $scan_delay $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
}
