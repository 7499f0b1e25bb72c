# ============================================================================
# picture.tcl: layout picture of the placed or routed top
# ============================================================================

set source 3_place
if {[info exists ::env(PICTURE_SOURCE)]} {
  set source $::env(PICTURE_SOURCE)
}
read_db $::env(RESULTS_DIR)/$source.odb

# Cells, macros, pins and fences without the supply grid, and the signal
# wires once the top is routed
set hidden {
  "Nets/Power" "Nets/Ground" "Shape Types/Special Routing/*"
}
set shown {
  "Instances/*" "Misc/Instances/Names" "Misc/Regions" "Misc/Scale bar" "Misc/Detailed view"
}
if {$source eq "3_place"} {
  lappend hidden "Shape Types/Routing/*"
} else {
  lappend shown "Shape Types/Routing/*"
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
foreach control $shown {
  lappend options -display_option [list $control true]
}

set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE_FILE)
