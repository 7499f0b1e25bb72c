# ============================================================================
# write_abstract.tcl: timing view and LEF abstract of a hardened level
# ============================================================================
# Each corner is written in a session of its own, since with several corners
# loaded the fast view takes the slow clock-to-output. The SDC is read
# without its driving cell, which write_timing_model would otherwise count
# into every arc from the clock port.

set corner $::env(ABSTRACT_CORNER)
set stage  $::env(ABSTRACT_SOURCE)
set design $::env(DESIGN_NAME)
set output $::env(ABSTRACT_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints at this corner, clocks propagated once the tree exists
set ::env(SDC_TIMING_MODEL) 1
set ::env(SIGNOFF_ROLE) $corner
set tree_built [expr {[string index $stage 0] >= 4}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(LEVEL_SDC_FILE)

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# The top supplies its own source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $output/${design}_$corner.lib

# Register clock insertion
# The view's min_clock_tree_path comes from the clock gates, which lead the
# registers, so the midpoint of the two clock-tree paths read 44 ps under the
# slice's mean register insertion at SS (release 1.0.1). The mean late
# arrival at the registers' clock pins is written into the view as a
# comment, for the top's tree to align the registers with its own.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_memory]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
if {![llength $arrivals] || !$tree_built} {
  set insertion 0.0
} else {
  set insertion [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set channel [open $output/${design}_$corner.lib a]
puts $channel [format "/* register clock insertion, mean late arrival at %d registers: %.2f ps */" \
  [llength $arrivals] $insertion]
close $channel
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/$design.lef
}
utl::info FLW 960 "write_abstract: $design at $corner from $stage written to $output"
