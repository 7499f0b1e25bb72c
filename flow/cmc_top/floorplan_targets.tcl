# ============================================================================
# floorplan_targets.tcl: floorplan and scan targets of the top level
# ============================================================================
# The sensor's centre is found from the die size. Its origin is snapped to a
# placement row and to an M5 track for its clock pin, which moves the centre
# by less than 0.14 um.

set targets {
  macro_count       6
  macro_orient {
    cmc_slice       R0
    cmc_dir         R0
    thermal_sensor  R0
  }
  macro_centre {
    thermal_sensor  {0.30 0.20 0.2}
  }
  keepouts {
    thermal_sensor  5.0
  }
  pin_sides {
    l2_*          north
    xbar_in_*     west
    xbar_out_*    east
    fe_*          south
    axi_*         south
    clk           south
    rst_n         south
    reg_rst_n     south
    reg_phase     south
    test_mode     south
    scan_*        south
    irq           south
  }
  pin_halves {
    fe_*          east
    axi_*         west
  }
  min_layer         M2
  max_layer         M7
  scan_chains       4
  scan_max_length   1200
  sync_first_stage  *.stage1*
  block_chains      20
}
