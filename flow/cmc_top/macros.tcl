# ============================================================================
# macros.tcl: partitions, sensor, keep-outs and regions of the top
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block    [ord::get_db_block]
set geometry [floorplan_geometry]

proc place_fixed {inst x y} {
  $inst setOrient R0
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Each slice stands below its own L2 pins, so its column follows the l2_N_
# port that drives its request valid.
set slices [instances_of cmc_slice]
if {[llength $slices] != 4} {
  utl::error FLW 962 "macros: expected 4 slices, found [llength $slices]"
}
foreach slice $slices {
  set index [slice_index $slice]
  place_fixed $slice [lindex [dict get $geometry slice_xs] $index] [dict get $geometry slice_y]
}

# ----------------------------------------------------------------------------
# Directory and sensor
# ----------------------------------------------------------------------------
set directory [instances_of cmc_dir]
set sensor    [instances_of thermal_sensor]
if {[llength $directory] != 1 || [llength $sensor] != 1} {
  utl::error FLW 964 "macros: expected one directory and one sensor"
}
place_fixed $directory [dict get $geometry dir_x] [dict get $geometry dir_y]
place_fixed $sensor [dict get $geometry sensor_x] [dict get $geometry sensor_y]

# ----------------------------------------------------------------------------
# Sensor halo
# ----------------------------------------------------------------------------
# The halo is the sensor's own, so the tap step cuts the rows back to it and
# caps the new row ends outside it. A placement blockage would serve too, but
# the global placer then counts its area against every fence.
set halo [to_dbu $::env(SENSOR_HALO)]
odb::dbBox_create [lindex $sensor 0] $halo $halo $halo $halo

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Fences hold the registers of each unit, and the logic between them follows
# by placement. Each fence stops short of the die edge, so that the port
# buffers, which join no group, keep their place next to the pins.
proc fence {name patterns boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  # Edges moved inward to whole sites and rows
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region \
      [to_dbu [snap_up $x0 0.054]] [to_dbu [snap_up $y0 0.27]] \
      [to_dbu [snap_down $x1 0.054]] [to_dbu [snap_down $y1 0.27]]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    utl::error FLW 965 "macros: no instance matches $patterns for $name"
  }
  utl::info FLW 966 "macros: $members instances in $name"
}

set width      [dict get $geometry die_width]
set dir_x0     [dict get $geometry dir_x]
set dir_x1     [expr {$dir_x0 + [dict get $geometry dir_width]}]
set dir_y0     [dict get $geometry dir_y]
set dir_y1     [expr {$dir_y0 + [dict get $geometry dir_height]}]
set row_halo   $::env(MACRO_ROWS_HALO_Y)
set pin_band   10.8
set stage_reach 50.0

# Crossbar stages within reach of the west and east edges, in the band that
# the bus crosses below the slices
fence xbar_west u_xbar_stage1.* [list \
  [list $pin_band $dir_y0 $stage_reach $dir_y1]]
fence xbar_east u_xbar_stage2.* [list \
  [list [expr {$width - $stage_reach}] $dir_y0 [expr {$width - $pin_band}] $dir_y1]]

# Sensor readout next to the sensor's pins on its north edge, and the register
# block above it, below slice 0's link channel to the directory
set sensor_x0   [dict get $geometry sensor_x]
set sensor_x1   [expr {$sensor_x0 + [dict get $geometry sensor_width]}]
set readout_x0  [expr {$sensor_x0 - 12.0}]
set readout_x1  [expr {$sensor_x1 + 12.0}]
set readout_y0  [expr {[dict get $geometry sensor_y] + [dict get $geometry sensor_height] + $::env(SENSOR_HALO)}]
set readout_y1  [expr {$readout_y0 + 8.0}]
set register_y1 [expr {$readout_y1 + 30.0}]
fence readout u_sensor_readout.* [list [list $readout_x0 $readout_y0 $readout_x1 $readout_y1]]
fence registers u_regs.* [list [list $readout_x0 $readout_y1 $readout_x1 $register_y1]]

# Command and done queues below the directory's south edge, above a band of
# rows left free for the fe_ port buffers
set queue_floor 2.16
set queue_top   [expr {$dir_y0 - $row_halo}]
fence queues {u_cmd_queue.* u_done_queue.*} [list [list $dir_x0 $queue_floor $dir_x1 $queue_top]]
