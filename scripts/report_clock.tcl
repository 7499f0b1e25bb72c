# ============================================================================
# report_clock.tcl: clock insertion, global skew and SRAM clock arrival
# ============================================================================
# Run through the flow's "run" target, one corner a session, with CLOCK_DB
# and CLOCK_CORNER (slow, typical or fast) in the environment. CLOCK_SPEF names the
# extracted parasitics of a routed database, and CLOCK_PATCH optionally a
# script that alters the design before it is timed.
#
# Skew at the port registers is left out on purpose. The sign-off command
# holds every register on a port path to 5% of the period or 30 ps of the
# mean at every corner, so this script measures only the whole tree and the
# SRAMs, which that check does not see.

set failures 0
set items    0

proc item {name value target ok} {
  global failures items
  incr items
  if {$ok} {
    puts "PASS $name $value $target"
  } else {
    puts "FAIL $name $value $target"
    incr failures
  }
}

proc stop {name value target} {
  puts "FAIL $name $value $target"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {CLOCK_DB CLOCK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop inputs missing $name
  }
}
set database $::env(CLOCK_DB)
set corner   $::env(CLOCK_CORNER)
if {$corner ni {slow typical fast}} {
  stop corner $corner slow|typical|fast
}
if {![file readable $database]} {
  stop database missing $database
}

# Only a database after the clock tree has one to measure (4_cts or later)
set stage [file rootname [file tail $database]]
if {![regexp {^[4-6]_} $stage]} {
  stop stage $stage 4_cts..6_final
}

# A routed database is timed with its extracted parasitics only
set spef ""
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set spef $::env(CLOCK_SPEF)
} elseif {[string match 6_* $stage]} {
  set spef [file join [file dirname $database] 6_final.spef]
}
if {$spef ne "" && (![file readable $spef] || [file size $spef] == 0)} {
  stop spef missing $spef
}

# ----------------------------------------------------------------------------
# Design at this corner
# ----------------------------------------------------------------------------
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

if {[info exists ::env(CLOCK_PATCH)] && $::env(CLOCK_PATCH) ne ""} {
  source $::env(CLOCK_PATCH)
}

# A routed database without its SPEF is extracted here with the platform's
# rules, as the flow's final report does. The timer sees the extraction only
# once it is written out and read back.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted parasitics from [file tail $spef]"
} elseif {[string match 5_* $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set extracted [file join $::env(RESULTS_DIR) report_clock_$stage.spef]
  write_spef $extracted
  read_spef $extracted
  set parasitics "parasitics extracted in this session"
} else {
  # Clock wires as the tree stage estimates them (pre_cts.tcl)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated parasitics, clock wires on M5"
}

# Functional mode with the tree built. The flow's free scan enable is
# dropped so that the SDC holds scan_en as sign-off does.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

set level [[ord::get_db_block] getName]
puts "report_clock $level at $corner on $stage, $parasitics"

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# The late arrival of the rising edge at each clock pin, in ps. Partition
# abstracts at the top are no registers of this level and are left out.
set registers {}
set srams {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  set arrival [get_property $pin arrival_max_rise]
  foreach clock [get_property $pin clocks] {
    set name [get_property $clock name]
    if {[get_property $cell is_memory]} {
      dict set srams [get_full_name $cell] [list $name $arrival]
    } elseif {$master eq "NULL" || ![$master isBlock]} {
      dict lappend registers $name $arrival
    }
  }
}
if {[dict size $registers] == 0} {
  stop registers none ">0"
}

# Each register is held within 5% of the period of the clock's mean, as the
# port registers are, so the whole spread may be 10% of the period.
set means {}
foreach clock [lsort [dict keys $registers]] {
  set arrivals [dict get $registers $clock]
  set period   [get_property [get_clocks $clock] period]
  set lowest   [tcl::mathfunc::min {*}$arrivals]
  set highest  [tcl::mathfunc::max {*}$arrivals]
  set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set means $clock [list $mean $period]

  # Insertion has no limit of its own and is recorded as min/mean/max. A
  # clock whose registers all see no delay was never propagated.
  item insertion_${clock}_${corner}_ps [format %.1f/%.1f/%.1f $lowest $mean $highest] \
    recorded [expr {$highest > 0.0}]

  set skew  [expr {$highest - $lowest}]
  set limit [expr {0.10 * $period}]
  item global_skew_${clock}_${corner}_ps [format %.1f $skew] [format <=%.1f $limit] \
    [expr {$skew <= $limit}]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM is clocked within the port-register window of its clock's mean:
# 5% of the period or 30 ps, whichever is wider.
set expected_srams {cmc_slice 6 cmc_dir 8 cmc_top 0}
set expected [expr {[dict exists $expected_srams $level] ? [dict get $expected_srams $level] : 0}]
item sram_count_${corner} [dict size $srams] $expected [expr {[dict size $srams] == $expected}]
dict for {sram entry} [lsort -stride 2 $srams] {
  lassign $entry clock arrival
  if {![dict exists $means $clock]} {
    item sram_${sram}_${corner}_ps none "no registers on $clock" 0
    continue
  }
  lassign [dict get $means $clock] mean period
  set window [expr {max(0.05 * $period, 30.0)}]
  set offset [expr {$arrival - $mean}]
  item sram_${sram}_${corner}_ps [format %+.1f $offset] [format -%.1f..+%.1f $window $window] \
    [expr {abs($offset) <= $window}]
}

# ----------------------------------------------------------------------------
# Designed offsets of the top
# ----------------------------------------------------------------------------
# Crossbar stage 1 is clocked 30 ps at SS ahead of the common latency and
# stage 2 as far behind (flow/cmc_top/post_cts.tcl). The two stages' means
# are held at least 7% of the clock's mean insertion apart at every corner.
# Each partition's registers, at its clock pin's arrival plus the mean
# register insertion that its Liberty view gives in a comment
# (write_abstract.tcl), are held within 25 ps of the top's mean (review case
# C6), which the slices' l2_ budgets assume.
proc insertion_from_liberty {master} {
  foreach file $::env([string toupper $::corner]_LIB_FILES) {
    if {![string match ${master}_* [file tail $file]]} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp {register clock insertion, mean late arrival at [0-9]+ registers: ([-0-9.]+) ps} $text -> value]} {
      return $value
    }
  }
  return ""
}

if {$level eq "cmc_top"} {
  lassign [dict get $means clk] clk_mean
  set stage_arrivals {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    foreach stage {u_xbar_stage1 u_xbar_stage2} {
      if {[string match $stage.* $cell]} {
        dict lappend stage_arrivals $stage [get_property $pin arrival_max_rise]
      }
    }
  }
  if {[dict size $stage_arrivals] != 2} {
    item stage_separation_${corner}_pct none "registers of both crossbar stages" 0
  } else {
    set stage_means {}
    foreach stage {u_xbar_stage1 u_xbar_stage2} {
      set arrivals [dict get $stage_arrivals $stage]
      lappend stage_means [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    set separation [expr {([lindex $stage_means 1] - [lindex $stage_means 0]) / $clk_mean}]
    item stage_separation_${corner}_pct [format %.2f [expr {100.0 * $separation}]] >=7.0 \
      [expr {$separation >= 0.07}]
  }

  set partitions 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {cmc_slice cmc_dir}} {
      continue
    }
    incr partitions
    set name [$inst getName]
    set insertion [insertion_from_liberty $master]
    if {$insertion eq "" || $insertion <= 0.0} {
      item partition_${name}_${corner}_ps none "clock insertion in the view of $master" 0
      continue
    }
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set offset [expr {$arrival + $insertion - $clk_mean}]
    item partition_${name}_${corner}_ps [format %+.1f $offset] -25.0..+25.0 [expr {abs($offset) <= 25.0}]
  }
  item partition_count_${corner} $partitions 5 [expr {$partitions == 5}]

  # Lead of each command-queue gate over the registers that it clocks,
  # recorded as least/most
  set leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_cmd_queue.* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
    set arrivals {}
    set nets [list [[$inst getFirstOutput] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]]} {
          lappend nets [[$load getFirstOutput] getNet]
        } else {
          lappend arrivals [get_property [sta::find_pin "[$load getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        }
      }
    }
    if {[llength $arrivals]} {
      lappend leads [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $clock_arrival}]
    }
  }
  if {![llength $leads]} {
    item queue_gate_lead_${corner}_ps none "command-queue gates" 0
  } else {
    item queue_gate_lead_${corner}_ps [format %.1f/%.1f [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]] \
      "recorded, [llength $leads] gates" 1
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "report_clock $level $corner: [expr {$items - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
