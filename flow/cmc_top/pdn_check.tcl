# ============================================================================
# pdn_check.tcl: no M6 strap of the top's grid at a block's pin edge
# ============================================================================
# The blocks' signal pins lie on M5 at their north and south edges, and the
# router reaches them on M5 and M6 just outside the block. A strap that
# crosses such an edge, or ends less than the margin from it, leaves the
# router no room there (run 9: 14 shorts and spacing markers that detailed
# routing could not remove). The floorplan stage stops on any such strap.

set pdn_check_margin 0.1
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set margin [expr {round($pdn_check_margin * $dbu)}]
set blocks 0
set straps 0
set bad    0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr blocks
  set box [$inst getBBox]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} {
          continue
        }
        if {[$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax]} {
          continue
        }
        incr straps
        foreach edge [list [$box yMin] [$box yMax]] {
          if {[$wire yMin] < $edge + $margin && [$wire yMax] > $edge - $margin} {
            incr bad
            utl::warn FLW 1101 [format "pdn_check: %s M6 strap y %.3f-%.3f at the edge y = %.3f of %s" \
              [$net getName] [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}] \
              [expr {$edge / double($dbu)}] [$inst getName]]
          }
        }
      }
    }
  }
}
if {$blocks == 0 || $straps == 0} {
  utl::error FLW 1102 "pdn_check: found $blocks blocks and $straps M6 straps over them"
}
if {$bad > 0} {
  utl::error FLW 1103 "pdn_check: $bad M6 straps at the blocks' pin edges"
}
utl::info FLW 1104 "pdn_check: $straps M6 straps over $blocks blocks, none at a pin edge"
