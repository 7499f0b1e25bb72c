# ============================================================================
# floorplan_targets.tcl: floorplan and scan targets of the directory
# ============================================================================
# Utilization is taken on the placed design, before the clock tree and the
# hold buffers add their share.

set targets {
  aspect_ratio      {1.0 0.1}
  utilization       {0.46 0.58}
  macro_count       8
  macro_columns     4
  edge_distance     5.0
  pin_clearance     8.5
  pin_sides {
    s0_*          west
    s1_*          north
    s2_*          north
    s3_*          east
    cmd_*         south
    done_*        south
    scan_*        south
    clk           south
    rst_n         south
  }
  min_layer         M2
  max_layer         M5
  supply_layer      M5
  scan_chains       4
  scan_max_length   1200
  sync_first_stage  *.stage1*
}
