# ============================================================================
# macros.tcl: SRAM columns of the slice partition
# ============================================================================
# Two columns flush with the west and east core edges, pins facing the logic
# between them. Ways 0-1 (tag T0, data D0 and D1) stand in the west column,
# mirrored, and ways 2-3 in the east column. The tag SRAMs take the north ends,
# next to the L2 pins, below a channel that carries the pins above the columns
# to the logic.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Origins on a 2.16 um grid keep the SRAM pins on M4 tracks and the gaps on
# whole rows.
set step    [expr {round(2.16 * $dbu)}]
set channel [expr {2 * $step}]
set gap     $step

proc srams_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

set tags [srams_of $block fakeram7_128x64]
set data [srams_of $block fakeram_256x64]
if {[llength $tags] != 2 || [llength $data] != 4} {
  utl::error FLW 940 "macros: expected 2 tag and 4 data SRAMs, found [llength $tags] and [llength $data]"
}

set columns [list \
  [list west MY [concat [lrange $tags 0 0] [lrange $data 0 1]]] \
  [list east R0 [concat [lrange $tags 1 1] [lrange $data 2 3]]]]

foreach column $columns {
  lassign $column side orientation srams
  set top [expr {[$core yMax] - $channel}]
  foreach sram $srams {
    set master [$sram getMaster]
    set y [expr {(($top - [$master getHeight]) / $step) * $step}]
    if {$side eq "west"} {
      set x [$core xMin]
    } else {
      set x [expr {[$core xMax] - [$master getWidth]}]
    }
    $sram setOrient $orientation
    $sram setLocation $x $y
    $sram setPlacementStatus FIRM
    set top [expr {$y - $gap}]
  }
}
