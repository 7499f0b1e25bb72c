# ============================================================================
# geometry.tcl: die and macro origins from the partitions' outlines
# ============================================================================
# Macro x origins lie on a 0.432 um grid, which holds whole placement sites
# (0.054) and M5 tracks (0.048), so the partitions' pins meet the top's
# tracks. The directory, which has M4 pins, stands on a 2.16 um grid in y
# (rows of 0.27 and M4 tracks of 0.048). The slices need whole rows only.

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_near {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 960 "geometry: no LEF for $name"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Every figure in um, as a dict
proc floorplan_geometry {} {
  set x_grid   0.432
  set y_grid   2.16
  set row      0.27
  set edge     $::env(FLOORPLAN_EDGE)
  set north    $::env(FLOORPLAN_NORTH)
  set south    $::env(FLOORPLAN_SOUTH)
  set channel  $::env(FLOORPLAN_CHANNEL)

  lassign [master_size cmc_slice]      slice_width  slice_height
  lassign [master_size cmc_dir]        dir_width    dir_height
  lassign [master_size thermal_sensor] sensor_width sensor_height

  # Slices in a row along the north edge, channels at most the limit
  set pitch    [snap_down [expr {$slice_width + $channel}] $x_grid]
  set west     [snap_up $edge $x_grid]
  set slice_xs {}
  for {set index 0} {$index < 4} {incr index} {
    lappend slice_xs [expr {$west + $index * $pitch}]
  }
  set die_width [snap_up [expr {[lindex $slice_xs 3] + $slice_width + $west}] $x_grid]

  # Directory on the south margin, centred below slices 1 and 2
  set dir_y   [snap_up $south $y_grid]
  set centre  [expr {([lindex $slice_xs 1] + [lindex $slice_xs 2] + $slice_width) / 2.0}]
  set dir_x   [snap_near [expr {$centre - $dir_width / 2.0}] $x_grid]
  set slice_y [snap_down [expr {$dir_y + $dir_height + $channel}] $row]
  set die_height [snap_up [expr {$slice_y + $slice_height + $north}] $row]

  # Sensor centre at 30% of the width and 20% of the height. Its pins do not
  # lie on a multiple of the M5 pitch, so its origin is moved until its clk
  # pin stands on one of the top's M5 tracks (offset 0.012, pitch 0.048).
  set clk_pin  [[[ord::get_db] findMaster thermal_sensor] findMTerm clk]
  set dbu      [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set pin_box  [$clk_pin getBBox]
  set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set target   [expr {0.30 * $die_width - $sensor_width / 2.0}]
  set sensor_x [expr {[snap_near [expr {$target + $pin_x - 0.012}] 0.048] + 0.012 - $pin_x}]
  set sensor_y [snap_near [expr {0.20 * $die_height - $sensor_height / 2.0}] $row]

  return [dict create \
    die_width      $die_width \
    die_height     $die_height \
    slice_width    $slice_width \
    slice_height   $slice_height \
    slice_xs       $slice_xs \
    slice_y        $slice_y \
    dir_width      $dir_width \
    dir_height     $dir_height \
    dir_x          $dir_x \
    dir_y          $dir_y \
    sensor_width   $sensor_width \
    sensor_height  $sensor_height \
    sensor_x       $sensor_x \
    sensor_y       $sensor_y \
    slice_channel  [expr {$pitch - $slice_width}] \
    dir_channel    [expr {$slice_y - $dir_y - $dir_height}]]
}

# Index N of a slice instance, from the l2_N_ port that drives its request valid
proc slice_index {slice} {
  set net [[$slice findITerm l2_req_valid] getNet]
  if {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[regexp {^l2_(\d)_req_valid$} [$port getName] -> index]} {
        return $index
      }
    }
  }
  utl::error FLW 963 "geometry: [$slice getName] has no l2_N_req_valid port"
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc to_dbu {value} {
  return [expr {round($value * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}
