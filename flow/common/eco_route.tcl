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
source [file join [file dirname [file normalize [info script]]] .. cmc_top eco_checks.tcl]
source [file join [file dirname [file normalize [info script]]] hold_repair.tcl]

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
set route_passes 10
set access_tries 3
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

# Signal nets other than skip with a wire segment on one of the layers over
# the box
proc nets_over_box {box layers skip} {
  lassign $box x0 y0 x1 y1
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || $net eq $skip || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    $decoder begin $wire
    set layer ""
    set previous {}
    set hit 0
    while {!$hit && [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                        $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
        set layer [[$decoder getLayer] getName]
        set previous [expr {$opcode == $::odb::dbWireDecoder_JUNCTION ? [lrange [$decoder getPoint] 0 1] : {}}]
        continue
      }
      if {$opcode ni [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        continue
      }
      set point [lrange [$decoder getPoint] 0 1]
      if {![llength $previous]} {
        set previous $point
      }
      lassign [concat $previous $point] xa ya xb yb
      if {$layer in $layers && min($xa, $xb) <= $x1 && max($xa, $xb) >= $x0
          && min($ya, $yb) <= $y1 && max($ya, $yb) >= $y0} {
        set hit 1
      }
      set previous $point
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Detailed routing of the nets that lost their wires. On a routed database
# the router keeps every wire it finds, but each pass still visits the whole
# block, so the pass count sets the time.
# It can still stop with DRT-1231 on a pin of a net that was not touched,
# whose access point moved with a new neighbour: that net loses its wires
# too and the route is run again.
proc route_changed_nets {drc_report} {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  for {set try 1} {1} {incr try} {
    file delete $drc_report
    set start [clock seconds]
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -droute_end_iter $::route_passes {*}$route_args -verbose 1
    } message]
    set log [utl::teeStringEnd]
    set passes [regexp -all -line {DRT-0195.*Start \d+} $log]
    set markers [regexp -all -inline {Number of violations = (\d+)} $log]
    set counts {}
    foreach {line count} $markers {
      lappend counts $count
    }
    note [format "detailed route: %d passes, markers %s, %.1f min" $passes \
      [join $counts ", "] [expr {([clock seconds] - $start) / 60.0}]]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $try >= $::access_tries} {
      error $message
    }
    foreach {line pin} $pins {
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error $message
      }
      # Other nets' wires over the cell are what leave the pin no access
      # point once its own net is ripped up, so they go as well.
      set net [$iterm getNet]
      set box [[$iterm getInst] getBBox]
      set over [nets_over_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {M1 M2 M3} $net]
      foreach removed [concat [list $net] $over] {
        if {[$removed getWire] ne "NULL"} {
          odb::dbWire_destroy [$removed getWire]
        }
      }
      note "DRT-1231 on $pin, wires of [$net getName] and of [llength $over] nets over its cell removed"
    }
  }
}

# ----------------------------------------------------------------------------
# Clock tree reference
# ----------------------------------------------------------------------------
set clock_cells [eco_clock_cells $block]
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

  # Another round is run only for a real miss. Hold is still repaired to
  # the flow's margin in every round that runs.
  set hold_missed 0
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -scene $corner -min] < 0} {
      set hold_missed 1
    }
  }
  set setup_missed 0
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -scene $corner -max] < 0} {
      set setup_missed 1
    }
  }
  set failing [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0 || $hold_missed
                     || $setup_missed}]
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
  # Every new cell costs the router passes over the whole block, and one
  # that abuts a register has left a pin without access (DRT-1231), so hold
  # is repaired to the flow's margin only in a round that a hold miss began.
  if {$hold_missed} {
    repair_hold_passes $hold_margin $::env(SETUP_SLACK_MARGIN)
  }

  # --------------------------------------------------------------------------
  # Setup
  # --------------------------------------------------------------------------
  # A path whose cells are all SLVT already is left to sizing, since the
  # final stage's Vt swap cannot mend it. Cells are only resized, so that no
  # new cell crowds the routed block.
  if {$setup_missed} {
    repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
      -skip_pin_swap -repair_tns 100 -verbose
  }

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
  # A site on each side keeps new cells off their neighbours' pins
  set changed_names {}
  foreach inst $changed {
    lappend changed_names [string map {[ \\[ ] \\]} [$inst getName]]
  }
  if {[llength $changed_names]} {
    set_placement_padding -instances [get_cells $changed_names] -left 1 -right 1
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

  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  route_changed_nets $drc_report
  if {[check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.rpt]} {
    repair_antennas
    route_changed_nets $drc_report
  }
  eco_check_markers $drc_report
  if {![design_is_routed]} {
    utl::error FLW 1017 "eco_route: nets left unrouted"
  }
}

# ----------------------------------------------------------------------------
# Clock tree check
# ----------------------------------------------------------------------------
eco_check_clock_cells $block $clock_cells 0

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

note "cells added $added_total"
close $summary
write_db $::env(RESULTS_DIR)/5_4_eco.odb
