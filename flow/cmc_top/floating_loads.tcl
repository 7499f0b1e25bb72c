# ============================================================================
# floating_loads.tcl: cells left with no signal connection, removed
# ============================================================================
# The tree stage takes out the subtree below each command-queue gate
# (post_cts.tcl), and destroying those nets left the tree builder's dummy
# load cells (clkload*) on them with no net on any pin: 29 floating inputs on
# the top of the sd_2 partitions, which sign-off's structure check reports
# as undriven. Such a cell carries no signal, so it is removed here, before
# the final database and its netlist are written, and the empty sites are
# filled. No wire touches it, so no net is routed again.

set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
  set signal_pins 0
  set connected   0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_pins
    if {[$iterm getNet] ne "NULL"} {
      incr connected
    }
  }
  if {$signal_pins && !$connected && ![[$inst getMaster] isBlock]} {
    lappend floating $inst
  }
}
foreach inst $floating {
  utl::info FLW 1020 "floating_loads: removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
}
# The final stage has no FILL_CELLS, so the filler masters are those that
# the route stage placed
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [[$inst getMaster] getName]
  }
}
set fillers [lsort -unique $fillers]
if {[llength $floating]} {
  if {![llength $fillers]} {
    utl::error FLW 1022 "floating_loads: no filler cell in the database"
  }
  filler_placement $fillers
  check_placement
}
utl::info FLW 1021 "floating_loads: [llength $floating] cells with no signal connection removed"
