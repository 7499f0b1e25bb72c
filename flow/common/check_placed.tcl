# ============================================================================
# check_placed.tcl: stop the flow on faults found after placement
# ============================================================================

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints in every mode
# ----------------------------------------------------------------------------
# The flow carries the SDC as written by the tool, which drops whatever
# matched nothing. The level's own SDC is therefore read again in each mode,
# as sign-off reads it, and every STA warning during the read counts.
if {[info commands ::sta::sta_warn_unchecked] eq ""} {
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_unchecked $id $message
  }
}

set scan_free [expr {[info exists ::env(FLOW_SCAN_EN_FREE)] ? $::env(FLOW_SCAN_EN_FREE) : 0}]
set ::env(FLOW_SCAN_EN_FREE) 0
foreach mode {shift func} {
  set ::env(SIGNOFF_MODE) $mode
  set ::sdc_warnings {}
  if {[catch {read_sdc $::env(LEVEL_SDC_FILE)} message]} {
    lappend failures "sdc/$mode: $message"
  }
  foreach warning $::sdc_warnings {
    lappend failures "sdc/$mode: $warning"
  }
}

# Timing checks in the flow's own mode. In shift mode OpenSTA passes no edge
# through an ICG whose SE is held at 1, so the registers behind clock gates
# would show as untimed there. That mode's check is left to sign-off, which
# times them.
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects [lrange $problem 1 end]
  lappend failures "check_setup/func: [lindex $problem 0] [lrange $objects 0 4]"
}
unset ::env(SIGNOFF_MODE)
set ::env(FLOW_SCAN_EN_FREE) $scan_free

# ----------------------------------------------------------------------------
# Placement legality
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose} result]} {
  lappend failures "placement: $result"
} elseif {[string is integer -strict $result] && $result > 0} {
  lappend failures "placement: $result violations"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# A macro pin is on track when its centre across the layer's direction lies
# on one of that layer's tracks.
proc pins_off_track {block inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set grid [$block findTrackGrid $layer]
        set pin [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set tracks [$grid getGridY]
          set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        } else {
          set tracks [$grid getGridX]
          set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
        }
        set first [lindex $tracks 0]
        set pitch [expr {[lindex $tracks 1] - $first}]
        if {($centre - $first) % $pitch} {
          incr count
        }
      }
    }
  }
  return $count
}

set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box  [$macro getBBox]
  if {![$macro isPlaced]} {
    lappend failures "macro/$name: not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro/$name: outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro/$name: off the manufacturing grid"
  }
  set off_track [pins_off_track $block $macro]
  if {$off_track} {
    lappend failures "macro/$name: $off_track signal pins off their layer's tracks"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend failures "macro/[[lindex $macros $i] getName]: overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Cells added since the grid was built get their supplies here. A pin that
# no rule connects stays open and fails.
global_connect

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$open_supplies < 5} {
        lappend failures "supply/[$inst getName]/[[$iterm getMTerm] getName]: not on a $kind net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 5} {
  lappend failures "supply: [expr {$open_supplies - 5}] more supply pins without a net"
}
# Every supply pin of a macro must carry at least one via of the grid
set vias {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
      dict lappend vias "[$net getName] [[$via getBottomLayer] getName]" \
        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set reached 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set key "[[$iterm getNet] getName] [$layer getName]"
      if {![dict exists $vias $key]} {
        continue
      }
      foreach cut [dict get $vias $key] {
        lassign $cut x0 y0 x1 y1
        if {$x0 < [$rect xMax] && [$rect xMin] < $x1 && $y0 < [$rect yMax] && [$rect yMin] < $y1} {
          set reached 1
          break
        }
      }
      if {$reached} {
        break
      }
    }
    if {!$reached} {
      lappend failures "supply/[$macro getName]/[[$iterm getMTerm] getName]: no via of the grid reaches it"
    }
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set pins 0
  foreach port [$net getBTerms] {
    incr pins [llength [$port getBPins]]
  }
  if {!$pins} {
    lappend failures "supply/[$net getName]: no block pin"
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend failures "supply/[$net getName]: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/placement_checks.rpt w]
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report "[llength $failures] failures"
close $report

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 950 "check_placed: [llength $failures] faults, see placement_checks.rpt"
}
utl::info FLW 951 "check_placed: constraints, placement, macros and supplies are clean"
