# ============================================================================
# edge_pins.tcl: ordered pin rows along the die edges
# ============================================================================

# Port names matching the patterns, in the patterns' order and by bit index
proc ports_in_order {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach port [$block getBTerms] {
      set name [$port getName]
      if {[$port getSigType] eq "SIGNAL" && [string match $pattern $name] && $name ni $names} {
        lappend matches $name
      }
    }
    if {![llength $matches]} {
      utl::error FLW 930 "edge_pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  return $names
}

# Spread the pins evenly between two offsets along one edge, west to east on
# the north and south edges and south to north on the west and east edges.
# Each pin lands on its own track of the layer.
proc place_edge_row {edge layer names from to} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set grid  [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]

  set width  0.024
  set length 0.288
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
    set size [list $width $length]
  } else {
    set tracks [$grid getGridY]
    set size [list $length $width]
  }

  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set used {}
  set index 0
  foreach name $names {
    set along [expr {round(($from + ($index + 0.5) * $step) * $dbu)}]
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    set nearest [expr {max(0, min([llength $tracks] - 1, round(double($along - $first) / $pitch)))}]
    set track [lindex $tracks $nearest]
    if {$track in $used} {
      utl::error FLW 931 "edge_pins: $count pins do not fit on $layer between $from and $to um"
    }
    lappend used $track

    set position [expr {double($track) / $dbu}]
    set half [expr {$length / 2.0}]
    switch $edge {
      north { set location [list $position [expr {double([$die yMax]) / $dbu - $half}]] }
      south { set location [list $position [expr {double([$die yMin]) / $dbu + $half}]] }
      west  { set location [list [expr {double([$die xMin]) / $dbu + $half}] $position] }
      east  { set location [list [expr {double([$die xMax]) / $dbu - $half}] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# Every signal port must have found its edge
proc check_all_pins_placed {} {
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] eq "SIGNAL" && ![llength [$port getBPins]]} {
      utl::error FLW 932 "edge_pins: port [$port getName] has no place"
    }
  }
}
