# ============================================================================
# eco_vt_swap.tcl: setup ECO on the routed level by Vt swap
# ============================================================================
# The last setup misses after routing are fixed without touching the
# wiring. Every logic cell on a failing path at the slow corner is swapped
# to its SLVT twin, which has the same footprint and pins, so the routed
# database stays legal and only the GDS changes. The swaps are undone if
# hold at the fast corner falls below its margin.

set eco_corner    slow
set eco_hold      fast
set eco_rounds    6
set eco_paths     50
set eco_hold_ps   [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5.0}]

# Extracted parasitics, as the final report reads them
# Extraction runs in a session of its own. extract_parasitics rewrites the
# wires of the loaded block and drops the router's patches, and this block
# is written to 6_final.odb and the GDS right after this hook.
set eco_spef $::env(OBJECTS_DIR)/eco_vt_swap.spef
set ::env(EXTRACT_DB)   $::env(RESULTS_DIR)/6_1_fill.odb
set ::env(EXTRACT_SPEF) $eco_spef
file delete $eco_spef
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) \
  -exit [file join [file dirname $::env(PRE_FINAL_REPORT_TCL)] extract_spef.tcl] >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}

# The level's SDC is read again after the parasitics. Its port delays take
# their reference pin from the clock arrivals when it is read, and the
# routed SDC that the flow loaded chose it before routing (a scan input path
# then read +10.2 ps of hold at FF, and -1.3 ps in sign-off).
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

# Worst slack in ps at one corner
proc eco_slack {delay corner} {
  return [format %.1f [sta::worst_slack -corner $corner -$delay]]
}

set hold_before [eco_slack min $eco_hold]
utl::info FLW 970 "eco_vt_swap: before, setup [eco_slack max $eco_corner] ps at $eco_corner, hold [eco_slack min $eco_hold] ps at $eco_hold"

set swapped {}
for {set round 0} {$round < $eco_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -corner $eco_corner -group_path_count $eco_paths \
    -endpoint_path_count 1 -slack_max 0]
  if {[llength $paths] == 0} {
    break
  }

  # Logic cells on the failing paths that are not yet SLVT
  set count 0
  foreach path $paths {
    # The points start on the launching clock's tree, which is left alone:
    # only cells after the launching register are taken
    set data 0
    foreach point [get_property $path points] {
      set pin  [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set master [get_property $cell ref_name]
      if {[regexp {^(DFF|SDF|DHL|DLL|fakeram)} $master]} {
        set data 1
        continue
      }
      if {!$data || [regexp {^(TIE|ICG)} $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
        continue
      }
      set name [get_full_name $cell]
      if {[dict exists $swapped $name]} {
        continue
      }
      set target [get_lib_cells -quiet */${stem}SL]
      if {$target eq ""} {
        continue
      }
      replace_cell $cell [lindex $target 0]
      dict set swapped $name $master
      incr count
    }
  }
  utl::info FLW 971 "eco_vt_swap: round [expr {$round + 1}], [llength $paths] failing endpoints, $count cells to SLVT"
  if {$count == 0} {
    break
  }
}

# Hold at the fast corner must keep its margin, or what it had before, else
# every swap is undone
set hold_ps [eco_slack min $eco_hold]
if {$hold_ps < min($eco_hold_ps, $hold_before) && [dict size $swapped] > 0} {
  utl::warn FLW 972 "eco_vt_swap: hold $hold_ps ps below $eco_hold_ps ps at $eco_hold, swaps undone"
  dict for {name master} $swapped {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
  set swapped {}
}

utl::info FLW 973 "eco_vt_swap: [dict size $swapped] cells swapped to SLVT, setup [eco_slack max $eco_corner] ps at $eco_corner, hold [eco_slack min $eco_hold] ps at $eco_hold"
set report [open $::env(REPORTS_DIR)/eco_vt_swap.rpt w]
dict for {name master} $swapped {
  puts $report "$name $master"
}
close $report
