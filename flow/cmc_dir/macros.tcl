# ============================================================================
# macros.tcl: SRAM columns of the directory partition
# ============================================================================
# One column for each bank group, each of two back-to-back pairs: the west
# SRAM of a pair faces west and the east one, mirrored, faces east. The logic
# lanes west of, between and east of the columns take 1, 2 and 1 shares of
# the free width, since the middle lane serves two columns of pins.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# x on the site grid, y on a 2.16 um grid that keeps the pins on M4 tracks
set site [expr {round(0.054 * $dbu)}]
set step [expr {round(2.16 * $dbu)}]
set gap  $step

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

set master [[lindex $banks 0] getMaster]
set sram_width  [$master getWidth]
set sram_height [$master getHeight]
set lane [expr {([$core dx] - 4 * $sram_width) / 4}]
set column_height [expr {2 * $sram_height + $gap}]
set bottom [expr {(([$core yMin] + ([$core dy] - $column_height) / 2) / $step) * $step}]

foreach group {0 1} {
  set x [expr {[$core xMin] + $lane + $group * (2 * $sram_width + 2 * $lane)}]
  set x [expr {($x / $site) * $site}]
  set members [lrange $banks [expr {4 * $group}] [expr {4 * $group + 3}]]
  foreach {west east} $members pair {1 0} {
    set y [expr {$bottom + $pair * ($sram_height + $gap)}]
    $west setOrient R0
    $west setLocation $x $y
    $west setPlacementStatus FIRM
    $east setOrient MY
    $east setLocation [expr {$x + $sram_width}] $y
    $east setPlacementStatus FIRM
  }
}
