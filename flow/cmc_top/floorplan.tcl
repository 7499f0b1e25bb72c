# ============================================================================
# floorplan.tcl: die of the top sized from its partitions
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set geometry [floorplan_geometry]
set width    [dict get $geometry die_width]
set height   [dict get $geometry die_height]

# The core stops two rows short of the die, which leaves the outer rails room
# for their vias and the port buffers a place next to the pins
set inset 0.54
set ::env(DIE_AREA)  [list 0 0 $width $height]
set ::env(CORE_AREA) [list $inset $inset [expr {$width - $inset}] [expr {$height - $inset}]]

utl::info FLW 961 [format "floorplan: die %.3f x %.3f um, slice channels %.3f um, directory channel %.3f um" \
  $width $height [dict get $geometry slice_channel] [dict get $geometry dir_channel]]
