# ============================================================================
# hold_repair.tcl: hold repair with the kit's delay cells
# ============================================================================
# The platform's dont-use list bars every *xp* cell, the HB delay cells too,
# so hold was repaired with BUFx2_ASAP7_75t_R, about 12 ps a cell at FF.
# HB4xp67 gives about 36 ps at FF for 1.4 times the area, and the resizer
# picks it once the delay cells are free. They are freed only around hold
# repair, so that no other repair sizes a cell into them. HB4xp67 costs 70
# to 100 ps at SS. With the level's setup margin of 0, two of them on each of
# the slice's down_flit inputs left 0.8 ps of setup at global route and
# -6.7 ps after routing, so the delay cells keep 20 ps more of setup, and a
# second pass repairs what is left with the plain buffer at the level's own
# setup margin.

set ::hold_delay_cells {
  HB1xp67_ASAP7_75t_R
  HB2xp67_ASAP7_75t_R
  HB3xp67_ASAP7_75t_R
  HB4xp67_ASAP7_75t_R
}
set ::hold_delay_setup_reserve 20.0

proc repair_hold_passes {hold_margin setup_margin args} {
  unset_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin \
    -setup_margin [expr {$setup_margin + $::hold_delay_setup_reserve}] {*}$args -verbose
  set_dont_use $::hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$args -verbose
}

# The flow's own repair, setup first and then hold, as repair_timing does
# when it is given neither
proc repair_timing_helper {args} {
  set setup_args {}
  append_env_var setup_args SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var setup_args SETUP_MOVE_SEQUENCE -sequence 1
  append_env_var setup_args TNS_END_PERCENT -repair_tns 1
  append_env_var setup_args SKIP_PIN_SWAP -skip_pin_swap 0
  append_env_var setup_args SKIP_GATE_CLONING -skip_gate_cloning 0
  append_env_var setup_args SKIP_BUFFER_REMOVAL -skip_buffer_removal 0
  append_env_var setup_args SKIP_LAST_GASP -skip_last_gasp 0
  append_env_var setup_args SKIP_VT_SWAP -skip_vt_swap 0
  append_env_var setup_args SKIP_CRIT_VT_SWAP -skip_crit_vt_swap 0
  append_env_var setup_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
  log_cmd repair_timing -setup {*}$setup_args {*}$args -verbose

  set hold_args {}
  append_env_var hold_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
  repair_hold_passes $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN) {*}$hold_args {*}$args
}
