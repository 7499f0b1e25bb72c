# ============================================================================
# bad_clock_top.tcl: crossbar stage 2 and slice 0 clocked from the root
# ============================================================================

set block [ord::get_db_block]
set root  [[$block findBTerm clk] getNet]

# Clock pins moved from their tree to the clock port's own net
set moved [list [[$block findInst u_slice0] findITerm clk]]
foreach inst [$block getInsts] {
  if {[string match u_xbar_stage2.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend moved [$inst findITerm CLK]
  }
}
foreach iterm $moved {
  $iterm disconnect
  $iterm connect $root
}
