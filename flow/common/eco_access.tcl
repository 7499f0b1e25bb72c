# ============================================================================
# eco_access.tcl: ECO detailed route that recovers lost pin access
# ============================================================================

# Signal nets other than skip with a wire segment on one of the layers over
# the box
proc nets_over_box {box layers skip} {
  lassign $box x0 y0 x1 y1
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || $net eq $skip || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    $decoder begin $wire
    set layer ""
    set previous {}
    set hit 0
    while {!$hit && [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                        $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
        set layer [[$decoder getLayer] getName]
        set previous [expr {$opcode == $::odb::dbWireDecoder_JUNCTION ? [lrange [$decoder getPoint] 0 1] : {}}]
        continue
      }
      if {$opcode ni [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        continue
      }
      set point [lrange [$decoder getPoint] 0 1]
      if {![llength $previous]} {
        set previous $point
      }
      lassign [concat $previous $point] xa ya xb yb
      if {$layer in $layers && min($xa, $xb) <= $x1 && max($xa, $xb) >= $x0
          && min($ya, $yb) <= $y1 && max($ya, $yb) >= $y0} {
        set hit 1
      }
      set previous $point
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Removes the wires of every routed signal and clock net, so that the next
# detailed route lays every net again along its global-route guides, as the
# route stage did. Special nets (the grid) keep their wires. Returns the
# number of nets cleared.
proc clear_all_wires {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# Detailed route of the nets that lost their wires. It can stop with
# DRT-1231 on a pin of a net that was not touched, whose access point moved
# with a new neighbour. That net and the nets over its cell then lose their
# wires too, since they are what leave the pin no access point, and the
# route runs again, at most tries times in all. Markers that a route leaves
# are for the caller's marker check.
proc route_with_access {drc_report route_args tries} {
  for {set try 1} {1} {incr try} {
    file delete $drc_report
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $try >= $tries} {
      error $message
    }
    foreach {line pin} $pins {
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error $message
      }
      set net  [$iterm getNet]
      set box  [[$iterm getInst] getBBox]
      set over [nets_over_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {M1 M2 M3} $net]
      foreach removed [concat [list $net] $over] {
        if {[$removed getWire] ne "NULL"} {
          odb::dbWire_destroy [$removed getWire]
        }
      }
      note "DRT-1231 on $pin, wires of [$net getName] and of [llength $over] nets over its cell removed"
    }
  }
}
