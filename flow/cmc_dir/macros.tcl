# ============================================================================
# macros.tcl: SRAM row of the directory partition
# ============================================================================
# The eight banks stand in one row of four back-to-back pairs along the south
# edge, group 0 in the west half and group 1 in the east half. In each pair
# the west SRAM faces west and the mirrored east one faces east. The logic
# above the row is then crossed east to west without a macro in the way,
# which two columns of the core's height did not allow (run 6). The lanes at
# the core's edges serve one SRAM's pins and the three inner lanes two.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# x on the site grid, y on a 2.16 um grid that keeps the pins on M4 tracks
set site [expr {round(0.054 * $dbu)}]
set step [expr {round(2.16 * $dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend banks [list [$inst getName] $inst]
  }
}
if {[llength $banks] != 8} {
  utl::error FLW 941 "macros: expected 8 directory banks, found [llength $banks]"
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]

# Lanes
set sram_width [[[lindex $banks 0] getMaster] getWidth]
set edge_lane  [expr {round(9.0 * $dbu)}]
set inner_lane [expr {([$core dx] - 8 * $sram_width - 2 * $edge_lane) / 3}]

# Row bottom at least 5 um above the core's edge
set y [expr {(([$core yMin] + round(5.0 * $dbu) + $step - 1) / $step) * $step}]
set x [expr {[$core xMin] + $edge_lane}]

foreach {west east} $banks {
  set x [expr {($x / $site) * $site}]
  $west setOrient R0
  $west setLocation $x $y
  $west setPlacementStatus FIRM
  $east setOrient MY
  $east setLocation [expr {$x + $sram_width}] $y
  $east setPlacementStatus FIRM
  set x [expr {$x + 2 * $sram_width + $inner_lane}]
}
