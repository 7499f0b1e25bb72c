# ============================================================================
# check_placed.tcl: stop the flow on faults found after placement
# ============================================================================

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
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
