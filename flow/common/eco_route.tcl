# ============================================================================
# eco_route.tcl: post-route slew and hold ECO of a partition
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The flow's routed SDC is not read. Its port delays carry a reference pin
# chosen from the arrivals before routing, and the level's own SDC, read
# after the parasitics, chooses it from the extracted arrivals as sign-off
# does.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Registers and latches keep their masters, so that the clock tree's loads
# stay as they were. They are not made dont_touch instead, because then no
# buffer can be inserted ahead of their data or scan-enable pins (RSZ-3006).
set_dont_use {DFF* SDF* DHL* DLL*}

# scan_en stays free (FLOW_SCAN_EN_FREE from config.mk), so that its nets
# are repaired and the shift paths are timed for hold.
set ::clock_tree_built 1

set eco_rounds   3
set hold_margin  $::env(HOLD_SLACK_MARGIN)
set slew_margin  10
set spef         $::env(OBJECTS_DIR)/5_4_eco.spef
set summary      [open $::env(REPORTS_DIR)/5_4_eco.rpt w]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
proc note {text} {
  puts $::summary $text
  flush $::summary
  utl::info FLW 1011 "eco_route: $text"
}

# Extraction runs in a session of its own on a copy of the database, since
# extract_parasitics rewrites the wires of the loaded block.
proc read_extracted_parasitics {label} {
  set odb    $::env(OBJECTS_DIR)/5_4_eco_$label.odb
  set script $::env(OBJECTS_DIR)/5_4_eco_extract.tcl
  write_db $odb
  set channel [open $script w]
  puts $channel [join [list \
    "read_db $odb" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
    "write_spef $::spef"] \n]
  close $channel
  file delete $::spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script \
    > $::env(LOG_DIR)/5_4_eco_extract_$label.log 2>@1
  file delete $odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef
  }
}

proc report_state {label} {
  foreach corner $::env(CORNERS) {
    note [format "%-8s %-5s setup WNS %8.1f ps, TNS %9.1f ps, hold %7.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min]]
  }
  note [format "%-8s slew violations %d, capacitance violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc instance_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Every cell on a clock net, driver or sink, with its master and place
proc clock_tree_cells {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        dict set cells [$inst getName] [instance_state $inst]
      }
    }
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Clock tree reference
# ----------------------------------------------------------------------------
set clock_cells [clock_tree_cells]
if {![dict size $clock_cells]} {
  utl::error FLW 1012 "eco_route: no clock net found"
}
note "clock tree: [dict size $clock_cells] cells"

remove_fillers

set added_total 0

for {set round 1} {$round <= $eco_rounds + 1} {incr round} {

  # --------------------------------------------------------------------------
  # Extracted timing
  # --------------------------------------------------------------------------
  set label [expr {$round == 1 ? "before" : "round[expr {$round - 1}]"}]
  read_extracted_parasitics $label
  if {$round == 1} {
    read_sdc $::env(LEVEL_SDC_FILE)
    set_propagated_clock [all_clocks]
  }
  report_state $label

  # A round ends in a detailed route of the whole block (20 minutes an
  # iteration on the directory), so another is run only for a real miss.
  # Hold is still repaired to the flow's margin in every round.
  set failing [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -scene $corner -min] < 0} {
      set failing 1
    }
  }
  if {!$failing} {
    break
  }
  if {$round > $eco_rounds} {
    utl::warn FLW 1013 "eco_route: misses remain after $eco_rounds rounds"
    break
  }

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [instance_state $inst]
  }
  global_route -start_incremental

  # --------------------------------------------------------------------------
  # Slew and capacitance
  # --------------------------------------------------------------------------
  repair_design -slew_margin $slew_margin -verbose

  # --------------------------------------------------------------------------
  # Hold
  # --------------------------------------------------------------------------
  repair_timing -hold -hold_margin $hold_margin -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

  # --------------------------------------------------------------------------
  # Legalisation
  # --------------------------------------------------------------------------
  # Only new and resized cells may move
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [instance_state $inst]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set added 0
  foreach inst $changed {
    if {![dict exists $before [$inst getName]]} {
      incr added
    }
  }
  incr added_total $added
  note "round $round: $added cells added, [expr {[llength $changed] - $added}] resized"
  if {![llength $changed]} {
    utl::warn FLW 1014 "eco_route: round $round changed nothing"
    break
  }

  # --------------------------------------------------------------------------
  # Routing
  # --------------------------------------------------------------------------
  # The wires of every net on a new or moved cell are removed, so that the
  # router does not start from a wire that ends off its pin.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  note "round $round: [dict size $nets] nets routed again"
  global_route -end_incremental

  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report {*}$route_args -verbose 1
  if {[check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.rpt]} {
    repair_antennas
    file delete $drc_report
    detailed_route -output_drc $drc_report {*}$route_args -verbose 1
  }

  # The router writes an empty report when it ends clean
  if {![file exists $drc_report]} {
    utl::error FLW 1015 "eco_route: the router wrote no report $drc_report"
  }
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  if {$markers > 0} {
    utl::error FLW 1016 "eco_route: detailed routing left $markers violations, see $drc_report"
  }
  if {![design_is_routed]} {
    utl::error FLW 1017 "eco_route: nets left unrouted"
  }
}

# ----------------------------------------------------------------------------
# Clock tree check
# ----------------------------------------------------------------------------
set clock_after [clock_tree_cells]
foreach name [lsort -unique [concat [dict keys $clock_cells] [dict keys $clock_after]]] {
  if {![dict exists $clock_cells $name] || ![dict exists $clock_after $name]
      || [dict get $clock_cells $name] ne [dict get $clock_after $name]} {
    utl::error FLW 1018 "eco_route: clock tree cell $name was added, removed or changed"
  }
}

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

note "cells added $added_total"
close $summary
write_db $::env(RESULTS_DIR)/5_4_eco.odb
