# ============================================================================
# floorplan_targets.tcl: floorplan and scan targets of the slice partition
# ============================================================================
# Utilization is taken on the placed design, before the clock tree and the
# hold buffers add their share.

set targets {
  aspect_ratio      {1.6 0.05}
  utilization       {0.44 0.56}
  macro_count       6
  macro_columns     2
  column_edges      {west east}
  north_master      fakeram7_128x64
  pin_clearance     10.0
  pin_sides {
    l2_*          north
    up_*          south
    down_*        south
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
