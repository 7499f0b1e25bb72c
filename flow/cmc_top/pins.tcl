# ============================================================================
# pins.tcl: pin rows of the top level
# ============================================================================

set here [file dirname [info script]]
source [file join $here geometry.tcl]
source [file join $here .. common edge_pins.tcl]

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set geometry [floorplan_geometry]
set width    [dict get $geometry die_width]
set height   [dict get $geometry die_height]

# ----------------------------------------------------------------------------
# L2 channels
# ----------------------------------------------------------------------------
# Each l2_N_ pin stands on the north edge straight above the matching pin of
# slice N, on the same M5 track, so the channel runs down through the
# slice's north margin to its port buffer.
set layer  M5
set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]] getGridX]
set first  [lindex $tracks 0]
set pitch  [expr {[lindex $tracks 1] - $first}]
set length 0.288
set y      [expr {$height - $length / 2.0}]

foreach slice [instances_of cmc_slice] {
  set index   [slice_index $slice]
  set slice_x [to_dbu [lindex [dict get $geometry slice_xs] $index]]
  set used    {}
  foreach mterm [[$slice getMaster] getMTerms] {
    set name [$mterm getName]
    if {![string match l2_* $name]} {
      continue
    }
    set box    [$mterm getBBox]
    set along  [expr {$slice_x + ([$box xMin] + [$box xMax]) / 2}]
    set track  [expr {$first + round(double($along - $first) / $pitch) * $pitch}]
    if {$track in $used} {
      utl::error FLW 970 "pins: two pins of slice $index share the M5 track at [expr {double($track) / $dbu}] um"
    }
    lappend used $track
    set port "l2_${index}_[string range $name 3 end]"
    if {[$block findBTerm $port] eq "NULL"} {
      utl::error FLW 971 "pins: slice pin $name has no top port $port"
    }
    place_pin -pin_name $port -layer $layer -location [list [expr {double($track) / $dbu}] $y] \
      -pin_size [list 0.024 $length]
  }
}

# ----------------------------------------------------------------------------
# Crossbar read-return bus
# ----------------------------------------------------------------------------
# Both ends in the same order across the band below the slices, so that bit
# i of each stage lies on one line from west to east.
set band_y0 [expr {[dict get $geometry dir_y] + 1.0}]
set band_y1 [expr {[dict get $geometry dir_y] + [dict get $geometry dir_height] - 1.0}]
place_edge_row west M4 [ports_in_order {xbar_in_data* xbar_in_ctrl*}] $band_y0 $band_y1
place_edge_row east M4 [ports_in_order {xbar_out_data* xbar_out_ctrl*}] $band_y0 $band_y1

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
# AXI4-Lite west of the sensor, below the register block; the clock, reset,
# test and scan pins between the sensor and the middle; the front-end port in
# the east half below the directory, next to the command and done queues.
set sensor_x0 [dict get $geometry sensor_x]
set sensor_x1 [expr {$sensor_x0 + [dict get $geometry sensor_width]}]
set middle    [expr {$width / 2.0}]
set dir_x1    [expr {[dict get $geometry dir_x] + [dict get $geometry dir_width]}]

place_edge_row south M5 [ports_in_order {
  axi_aw* axi_w* axi_b* axi_ar* axi_r*
}] [expr {$sensor_x0 - 50.0}] [expr {$sensor_x0 - 5.0}]

place_edge_row south M5 [ports_in_order {
  irq reg_phase reg_rst_n rst_n test_mode scan_en scan_in* scan_out* clk
}] [expr {$sensor_x1 + 5.0}] [expr {$middle - 2.0}]

place_edge_row south M5 [ports_in_order {
  fe_cmd_valid fe_cmd_ready fe_cmd_data* fe_done_valid fe_done_ready fe_done_tag*
}] [expr {$middle + 2.0}] [expr {$dir_x1 - 2.0}]

check_all_pins_placed
