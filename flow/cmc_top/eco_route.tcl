# ============================================================================
# eco_route.tcl: post-route slew and setup ECO of the top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
# Registers and latches keep their masters, so that the clock tree's loads
# stay as they were (clock gates are in DONT_USE_CELLS already). They are
# not made dont_touch instead, because then no buffer can be inserted ahead
# of their data or scan-enable pins (RSZ-3006), as for the partitions.
set_dont_use {DFF* SDF* DHL* DLL*}
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] eco_checks.tcl]
source [file join [file dirname [file normalize [info script]]] .. common hold_repair.tcl]
source [file join [file dirname [file normalize [info script]]] .. common eco_access.tcl]

# Functional mode as sign-off reads it. The flow leaves scan_en free, whose
# paths exist only at the functional period, so they are left out here.
set ::env(FLOW_SCAN_EN_FREE) 0
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1

set eco_rounds   3
# The router's own default, as in the route stage
set eco_route_passes 64
set hold_margin  $::env(HOLD_SLACK_MARGIN)
set hold_target  5
set plain_buffer BUFx2_ASAP7_75t_R
set fanout_group 32
set fanout_buffer BUFx12f_ASAP7_75t_R
set setup_margin $::env(SETUP_SLACK_MARGIN)
set long_wire    60.0
set spef         $::env(OBJECTS_DIR)/5_4_eco.spef
set summary      [open $::env(REPORTS_DIR)/5_4_eco.rpt w]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc note {text} {
  puts $::summary $text
  flush $::summary
  utl::info FLW 1001 "eco_route: $text"
}

# Extraction runs in a session of its own on a copy of the database. After
# extract_parasitics in this session, detailed_route reported unconnected
# pins on nets that it had not touched and stopped with signal 11.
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

  # at_mean_arrival takes its reference pin from the arrivals when the SDC
  # is read, so the SDC follows the parasitics. Read before them, the port
  # paths timed 14 ps better than in the final report.
  read_sdc $::env(LEVEL_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Pins over their slew limit, from the checker's own report
proc slew_violators {label} {
  set file $::env(REPORTS_DIR)/5_4_eco_slew_$label.rpt
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set pins {}
  foreach line [split [read $channel] \n] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  close $channel
  return $pins
}

proc report_state {label} {
  foreach corner $::env(CORNERS) {
    note [format "%-8s %-5s setup WNS %8.1f ps, TNS %9.1f ps, hold %7.1f ps" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min]]
  }
  note [format "%-8s slew violations %d" $label [llength [slew_violators $label]]]
}

# Worst hold slack through a buffer, less the buffer's own delay, at every
# corner. Hold is timed on the worst min path through the output pin.
proc hold_budgets {cell} {
  set input  [get_full_name [get_pins -of_objects $cell -filter "direction == input"]]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set budgets {}
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay min -scenes $corner -through $output]
    if {![llength $paths]} {
      return {}
    }
    set path [lindex $paths 0]
    set arrivals {}
    foreach point [get_property $path points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set delay [expr {[dict get $arrivals [get_full_name $output]] - [dict get $arrivals $input]}]
    dict set budgets $corner [list [get_property $path slack] $delay]
  }
  return $budgets
}

# A buffer is taken out by moving its loads onto its input net.
# remove_buffers refuses every pin that a -through query has named, so the
# netlist is edited directly.
proc remove_buffer {cell} {
  set input  [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set source [get_nets -of_objects $input]
  set sink   [get_nets -of_objects $output]
  set loads  [get_pins -of_objects $sink -filter "direction == input"]
  disconnect_pin $source $input
  disconnect_pin $sink $output
  foreach load $loads {
    disconnect_pin $sink $load
    connect_pin $source $load
  }
  delete_instance $cell
  delete_net $sink
  lappend ::merged_nets [get_full_name $source]
}

# A point halfway between two pins, on the straight line or on one of the
# two L paths, whichever first lies outside every block
proc split_location {x0 y0 x1 y1} {
  set half [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2.0}]
  set sx [expr {$x1 >= $x0 ? 1 : -1}]
  set sy [expr {$y1 >= $y0 ? 1 : -1}]
  set candidates [list [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]]
  if {$half <= abs($x1 - $x0)} {
    lappend candidates [list [expr {$x0 + $sx * $half}] $y0]
  } else {
    lappend candidates [list $x1 [expr {$y0 + $sy * ($half - abs($x1 - $x0))}]]
  }
  if {$half <= abs($y1 - $y0)} {
    lappend candidates [list $x0 [expr {$y0 + $sy * $half}]]
  } else {
    lappend candidates [list [expr {$x0 + $sx * ($half - abs($y1 - $y0))}] $y1]
  }
  set chosen [lindex $candidates 0]
  foreach candidate $candidates {
    lassign $candidate x y
    set free 1
    foreach box $::block_boxes {
      lassign $box x_min y_min x_max y_max
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        set free 0
      }
    }
    if {$free} {
      set chosen $candidate
      break
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value $chosen {expr {$value / double($dbu)}}]
}

# ----------------------------------------------------------------------------
# Clock tree reference
# ----------------------------------------------------------------------------
# Every cell on a clock net, driver or sink, must come out of the ECO as it
# went in
set clock_cells [eco_clock_cells $block]
note "clock tree: [dict size $clock_cells] cells"

set block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

remove_fillers

set removed_total 0
set merged_nets   {}
set added_total   0

for {set round 1} {$round <= $eco_rounds + 1} {incr round} {

  # --------------------------------------------------------------------------
  # Extracted timing
  # --------------------------------------------------------------------------
  set label [expr {$round == 1 ? "before" : "round[expr {$round - 1}]"}]
  read_extracted_parasitics $label
  report_state $label
  set violators [slew_violators $label]

  set failing 0
  foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -scene $corner -max] < $setup_margin
        || [sta::worst_slack -scene $corner -min] < 0} {
      set failing 1
    }
  }
  if {!$failing && ![llength $violators]} {
    break
  }
  if {$round > $eco_rounds} {
    utl::warn FLW 1002 "eco_route: misses remain after $eco_rounds rounds"
    break
  }

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [instance_state $inst]
  }
  global_route -start_incremental

  # --------------------------------------------------------------------------
  # Vt swap on failing setup paths
  # --------------------------------------------------------------------------
  # Logic cells after the launching cell of a path that misses setup go to
  # their SLVT twin, which has the same footprint and pins, so their wires
  # stay as routed. The trial on the run-13 partitions came out of routing
  # at -6.3 ps at SS, on paths from the directory's cmd_ready through the
  # command queue's read index into its head register.
  set vt_swapped [dict create]
  for {set pass 0} {$pass < 3} {incr pass} {
    set count 0
    foreach corner $::env(CORNERS) {
      set paths [find_timing_paths -path_delay max -scenes $corner -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $setup_margin]
      foreach path $paths {
        set launch [get_cells -quiet -of_objects [get_property $path startpoint]]
        set data 0
        foreach point [get_property $path points] {
          set cell [get_cells -quiet -of_objects [get_property $point pin]]
          if {$cell eq ""} {
            continue
          }
          if {!$data} {
            set data [expr {$launch ne "" && [get_full_name $cell] eq [get_full_name $launch]}]
            continue
          }
          set name   [[sta::sta_to_db_inst $cell] getName]
          set master [get_property $cell ref_name]
          if {[dict exists $vt_swapped $name] || [dict exists $clock_cells $name]
              || [regexp {^(DFF|SDF|DHL|DLL|TIE|ICG)} $master]
              || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
            continue
          }
          set target [get_lib_cells -quiet */${stem}SL]
          if {$target eq ""} {
            continue
          }
          replace_cell $cell [lindex $target 0]
          dict set vt_swapped $name $master
          incr count
        }
      }
    }
    if {!$count} {
      break
    }
  }
  note [format "round %d: %d cells to SLVT, setup WNS %.1f ps at SS" $round [dict size $vt_swapped] \
    [sta::worst_slack -scene slow -max]]

  # --------------------------------------------------------------------------
  # Hold buffers on failing setup paths
  # --------------------------------------------------------------------------
  # The resizer names its hold buffers hold<N>. One on a failing setup path
  # goes when the hold slack through it, less its delay, keeps the flow's
  # hold margin at every corner. The failing paths are taken once, with the
  # extracted parasitics, since a merged net has no parasitics until it is
  # routed and would time too fast. Hold is timed again after each removal.
  set pins {}
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $setup_margin]
    foreach path $paths {
      foreach point [get_property $path points] {
        lappend pins [get_property $point pin]
      }
    }
  }
  set candidates {}
  foreach pin $pins {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {[string match hold* $cell_name] && [get_property [get_property $cell liberty_cell] is_buffer]
        && $cell_name ni $candidates} {
      lappend candidates $cell_name
    }
  }

  set removed_round 0
  foreach cell_name $candidates {
    set cell [get_cells $cell_name]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $output]]]} {
      continue
    }
    set budgets [hold_budgets $cell]
    if {![llength $budgets]} {
      continue
    }
    set kept 1
    set text ""
    dict for {corner budget} $budgets {
      lassign $budget slack delay
      append text [format " %s hold %.1f delay %.1f" $corner $slack $delay]
      if {$slack - $delay < $hold_margin} {
        set kept 0
      }
    }
    if {$kept} {
      remove_buffer $cell
      incr removed_round
      note "removed $cell_name,$text"
      continue
    }

    # A delay cell that hold needs in part becomes a plain buffer where the
    # hold slack through it, with the buffer in its place, keeps the margin
    # at every corner. On the top of the sd_2 partitions, one HB4xp67 on
    # fe_cmd_valid drove 11.5 fF of routed wire to the command queue's
    # entry gates and took 210 ps at SS, for -192 ps of setup, while the
    # hold slack through it less its delay was 11 ps at FF.
    set master [get_property $cell ref_name]
    if {[string match HB* $master]} {
      replace_cell $cell [lindex [get_lib_cells */$plain_buffer] 0]
      set resized_text ""
      set resized [llength [set budgets [hold_budgets $cell]]]
      dict for {corner budget} $budgets {
        lassign $budget slack delay
        append resized_text [format " %s hold %.1f delay %.1f" $corner $slack $delay]
        if {$slack < $hold_margin} {
          set resized 0
        }
      }
      if {$resized} {
        # Its footprint changes, so it is legalised and its nets are routed
        # again, even where a Vt swap of this round took it first
        dict unset vt_swapped [[sta::sta_to_db_inst $cell] getName]
        note "resized $cell_name from $master to $plain_buffer,$resized_text"
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }
    note "kept $cell_name,$text"
  }

  # --------------------------------------------------------------------------
  # Detoured nets
  # --------------------------------------------------------------------------
  # repair_design judges a net by its extracted parasitics but plans buffers
  # on a Steiner tree of its pins, so a net that the incremental global
  # route took around the directory passes unchanged or gets long-wire
  # buffers spaced for the straight path. Every failing net with a single
  # load is split first, with a buffer halfway along a path between its pins
  # that stays clear of the blocks. The nets are taken from the extracted
  # violators, because a net that repair_design has changed is timed without
  # parasitics afterwards and would pass unsplit.
  set split 0
  set nets {}
  foreach name $violators {
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ni $nets} {
      lappend nets [[$iterm getNet] getName]
    }
  }

  # A two-pin net whose wire alone takes more than long_wire ps at SS on a
  # path that still misses setup after the Vt swap is split the same way.
  # On the sd_3 top after its first round, the only endpoint under the
  # margin (-18.0 ps) was u_slice3/scan_in[1]: the port scan_in[13]'s
  # BUFx12f drove 72.6 fF of wire to it, 260.7 ps with a slew of 784 ps,
  # and no cell on the path was left to swap.
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  foreach path $paths {
    set previous {}
    foreach point [get_property $path points] {
      set pin   [get_property $point pin]
      set iterm [$block findITerm [get_full_name $pin]]
      if {[llength $previous] && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lassign $previous driver arrival
        set net [$iterm getNet]
        set wire [expr {[get_property $point arrival] - $arrival}]
        if {[$driver getNet] eq $net && [$iterm isInputSignal] && $wire > $long_wire
            && [$net getName] ni $nets} {
          lappend nets [$net getName]
          note [format "long wire %s, %.1f ps from %s to %s" [$net getName] $wire \
            [[$driver getInst] getName] [get_full_name $pin]]
        }
      }
      set previous {}
      if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
        set previous [list $iterm [get_property $point arrival]]
      }
    }
  }
  foreach net_name $nets {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]

    # A failing net with many loads is split by location into groups of at
    # most fanout_group loads, each behind a buffer at its group's centre.
    # On the top of the sd_2 partitions one BUFx12f drove 149 scan-enable
    # pins of the command queue (181 fF, 388 ps at SS against 320), and
    # repair_design, given the net, found it within its limits.
    set loads [get_pins -quiet -of_objects [get_nets -quiet $net_name] -filter "direction == input"]
    if {$driver ne "NULL" && [llength $loads] > $fanout_group && ![llength [$net getBTerms]]
        && [$net getSigType] ne "CLOCK" && ![$net isDoNotTouch]} {
      set placed {}
      foreach pin $loads {
        set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
        lappend placed [list {*}$location $pin]
      }
      set placed [lsort -real -index 0 [lsort -real -index 1 $placed]]
      set groups [expr {([llength $placed] + $fanout_group - 1) / $fanout_group}]
      set size   [expr {([llength $placed] + $groups - 1) / $groups}]
      set dbu    [$block getDbUnitsPerMicron]
      for {set first 0} {$first < [llength $placed]} {incr first $size} {
        set group [lrange $placed $first [expr {$first + $size - 1}]]
        set x 0.0
        set y 0.0
        foreach member $group {
          set x [expr {$x + [lindex $member 0]}]
          set y [expr {$y + [lindex $member 1]}]
        }
        set location [list [expr {$x / [llength $group] / $dbu}] [expr {$y / [llength $group] / $dbu}]]
        insert_buffer -load_pins [lmap member $group {lindex $member 2}] -buffer_cell $fanout_buffer \
          -location $location -buffer_name eco_fanout -net_name eco_fanout_net
        incr split
      }
      note "split $net_name, [llength $placed] loads, into $groups groups behind $fanout_buffer"
      continue
    }

    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]
        || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
      note "left $net_name to repair_design"
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend points $x $y
    }
    set location [split_location {*}$points]
    set master [[$driver getInst] getMaster]
    set cell_name [expr {[string match BUF* [$master getName]] ? [$master getName] : "BUFx4_ASAP7_75t_R"}]
    insert_buffer -net $net_name -buffer_cell $cell_name -location $location \
      -buffer_name eco_split -net_name eco_split_net
    incr split
    note "split $net_name at $location with $cell_name"
  }

  # --------------------------------------------------------------------------
  # Slew
  # --------------------------------------------------------------------------
  # The clock tree's buffers and inverters are dont_touch during
  # repair_design; registers and clock gates stay free of it, since no buffer
  # could otherwise be inserted ahead of their data or scan-enable pins
  # (RSZ-3006, a scan-enable tree of the top of the sd_2 partitions), and
  # set_dont_use keeps their masters. repair_design passes over every net
  # whose driver case analysis holds constant, as it holds scan_en and
  # test_mode in func mode, so their trees kept their slew misses (run 11,
  # 58 SE pins). They are released for it.
  set held {}
  foreach name [dict keys $clock_cells] {
    set inst [$block findInst $name]
    if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -verbose
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  foreach inst $held {
    $inst setDoNotTouch 0
  }

  # Hold
  # The few endpoints below the hold target after routing get delay
  # buffers, without giving up setup.
  repair_hold_passes $hold_target $setup_margin

  # --------------------------------------------------------------------------
  # Legalisation
  # --------------------------------------------------------------------------
  # Only new and resized cells may move
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set swapped_only [expr {[dict exists $vt_swapped $name] && [dict exists $before $name]
      && [lrange [dict get $before $name] 1 end] eq [lrange [instance_state $inst] 1 end]}]
    if {!$swapped_only && (![dict exists $before $name] || [dict get $before $name] ne [instance_state $inst])} {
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
  incr removed_total $removed_round
  note "round $round: $removed_round hold buffers removed, $added cells added ($split splits),\
 [expr {[llength $changed] - $added}] resized"
  if {![llength $changed] && !$removed_round && ![dict size $vt_swapped]} {
    utl::warn FLW 1003 "eco_route: round $round changed nothing"
    break
  }

  # --------------------------------------------------------------------------
  # Routing
  # --------------------------------------------------------------------------
  # The wires of every net on a new, resized or moved cell, and of every net
  # that took the loads of a removed hold buffer, are removed before the
  # incremental global route. insert_buffer leaves the split net's old wire
  # on its load side, where it would still run back to the old driver.
  set touched $::merged_nets
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched [$net getName]
      }
    }
  }
  set cleared 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  set ::merged_nets {}
  note "round $round: wires of $cleared nets removed"
  global_route -end_incremental

  # A round of Vt swaps alone leaves every wire in place. Otherwise every
  # signal and clock net is routed again along its guide. Routing only the
  # touched nets left markers that no pass removed, twice: the run-13 slice
  # (336, metal spacing between clock nets and the rails on M1 and M2) and
  # the sd_3 top (121 after 64 passes, around reg_clk's gates and the issue
  # counter's gate, none at the ECO's new cells; removing the wires of the
  # 96 nets that they named and routing again ended at 124 twice). Their
  # cause was not found. A full route from the guides is the route stage's
  # own task, which ended with no marker on both.
  if {$cleared} {
    note "round $round: wires of all [clear_all_wires] signal and clock nets removed for a full route"
    set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
    route_with_access $drc_report [list -droute_end_iter $eco_route_passes -verbose 1] 2
    eco_check_markers $drc_report
  }
}

# ----------------------------------------------------------------------------
# Clock tree and fill
# ----------------------------------------------------------------------------
eco_check_clock_cells $block $clock_cells

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

note "cells removed $removed_total, added $added_total"
close $summary
write_db $::env(RESULTS_DIR)/5_4_eco.odb
