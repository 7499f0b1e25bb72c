# ============================================================================
# post_cts.tcl: gates, branches and blocks hung on the tree, then repair
# ============================================================================

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

# Late rising arrival at a pin in ps, at the slowest corner loaded
proc late_arrival {pin} {
  worst_slack -max
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# A block's own insertion delay in ps: the mean late arrival at its
# registers, which its slow view gives in a comment (write_abstract.tcl).
# The view's min_clock_tree_path is a clock gate's, so the midpoint of the
# two clock-tree paths read 44 ps under the slice's registers at SS. A block
# without it (the sensor) has none, and neither has a view written before
# its tree.
proc block_insertion {master} {
  foreach file $::env(ADDITIONAL_LIBS) {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp "cell \\(\"?$master\"?\\)" $text]} {
      continue
    }
    if {[regexp {register clock insertion, mean late arrival at [0-9]+ registers: ([-0-9.]+) ps} $text -> value]} {
      return $value
    }
    return 0.0
  }
  utl::error FLW 983 "post_cts: no Liberty view holds $master"
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The branch roots of pre_cts.tcl are moved like clock gates
proc is_branch {inst} {
  return [expr {[lsearch -exact -index 1 $::clock_branches [$inst getName]] >= 0}]
}

proc is_gate {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] || [is_branch $inst]}]
}

proc gate_input {inst} {
  if {[is_branch $inst]} {
    return [$inst findITerm A]
  }
  return [$inst findITerm CLK]
}

proc gate_output {inst} {
  return [[$inst getFirstOutput] getNet]
}

proc is_tree_buffer {inst} {
  return [expr {[$inst getSourceType] eq "TIMING" && [$inst getFirstOutput] ne "NULL"}]
}

# Driving pin and location of a net, a port or an instance output
proc net_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set port [$net get1stBTerm]
    return [list [sta::find_pin [$port getName]] [box_centre [$port getBBox]]]
  }
  return [list [iterm_pin $driver] [box_centre [$driver getBBox]]]
}

# Nets of the tree below a root net, through the tree's own buffers
proc tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_tree_buffer $inst] && [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

# Root of the tree that a clock net belongs to
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      return $net
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
}

# Clock pins of the registers on a tree, and with gated also those behind
# its gates
proc tree_registers {root gated} {
  set found {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_tree_buffer $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_gate $inst]} {
        if {$gated} {
          lappend found {*}[tree_registers [gate_output $inst] 1]
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc mean_arrival {iterms} {
  set times {}
  foreach iterm $iterms {
    set time [late_arrival [iterm_pin $iterm]]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Connect a clock pin to the net of its tree whose arrival at the pin comes
# closest to the target. The nets are ranked by an estimate that adds the
# Elmore delay of an M5 wire over the Manhattan distance (0.0017 ps/um2),
# and the best four are then timed with the pin connected. Nets beyond reach
# (um) rank last. The port's own net is left out, since the delay stages
# ahead of the top's tree are inserted below it. A late pin counts twice as much as an early one, since
# delay buffers can make up the difference.
proc hang {iterm root target reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [box_centre [$iterm getBBox]] pin_x pin_y
  set ranked {}
  foreach net [tree_nets $root] {
    if {[$net getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [net_driver $net] pin location
    lassign $location x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set cost [expr {abs($arrival + 0.0017 * $distance * $distance - $target)}]
    if {$distance > $reach} {
      set cost [expr {$cost + 1e6 + $distance}]
    }
    lappend ranked [list $cost $net]
  }

  set pin       [iterm_pin $iterm]
  set best      [$iterm getNet]
  set best_cost 1e12
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 3] {
    set net [lindex $entry 1]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
      estimate_parasitics -placement
    }
    set miss [expr {[late_arrival $pin] - $target}]
    set cost [expr {$miss > 0.0 ? 2.0 * $miss : -$miss}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  if {[$iterm getNet] ne $best} {
    $iterm disconnect
    $iterm connect $best
    estimate_parasitics -placement
  }
  return $best
}

# ----------------------------------------------------------------------------
# Command-queue gates without a subtree
# ----------------------------------------------------------------------------
# Each of the queue's part gates clocks 19 registers in one column of the
# queue strip. Behind a root buffer and a leaf level of the tree builder's,
# each gate led its registers by 103 to 116 ps at SS, against 119 to 127 ps
# for one gate of 57 registers, so the lead comes from the levels and not
# from the spread. The subtree is taken out and the gate, sized up, drives
# its registers itself.
set direct_cell  ICGx5_ASAP7_75t_R
set direct_limit 24
set direct_gates 0
set dummy_loads  0
foreach inst [$block getInsts] {
  if {![string match u_cmd_queue.* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [gate_output $inst]
  set sinks  [tree_registers $output 0]
  if {![llength $sinks] || [llength $sinks] > $direct_limit} {
    continue
  }
  set buffers {}
  foreach net [tree_nets $output] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_tree_buffer [$driver getInst]]} {
      lappend buffers [$driver getInst]
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  foreach buffer $buffers {
    set net [[$buffer getFirstOutput] getNet]
    odb::dbInst_destroy $buffer
    if {$net eq "NULL"} {
      continue
    }

    # The tree builder's dummy loads on the net go with it, since they
    # would be left with no connection
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load in $buffers || [$load getSourceType] ne "TIMING"} {
        continue
      }
      set load_output [$load getFirstOutput]
      if {$load_output eq "NULL" || [$load_output getNet] eq "NULL"} {
        odb::dbInst_destroy $load
        incr dummy_loads
      }
    }
    odb::dbNet_destroy $net
  }
  $inst swapMaster [[ord::get_db] findMaster $direct_cell]
  incr direct_gates
}
estimate_parasitics -placement
utl::info FLW 979 "post_cts: $direct_gates command-queue gates drive their registers through no subtree, $dummy_loads dummy loads removed"

# ----------------------------------------------------------------------------
# Clock gates and branches
# ----------------------------------------------------------------------------
# The tree builder clocks every gate and branch root like a register, so the
# registers behind it come one cell and one subtree later than the rest.
# Gates behind other gates (reg_clk's) are moved up their tree first, until
# their registers meet the mean of the tree's ungated registers. The
# branches and the gates of the main tree then take one common latency,
# that of the branch whose registers come last as built.
proc gate_depth {inst} {
  set depth 0
  set driver [[tree_root [[gate_input $inst] getNet]] getFirstOutput]
  while {$driver ne "NULL" && [is_gate [$driver getInst]]} {
    incr depth
    set driver [[tree_root [[gate_input [$driver getInst]] getNet]] getFirstOutput]
  }
  return $depth
}

set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [$inst getFirstOutput] ne "NULL" && [gate_output $inst] ne "NULL"} {
    lappend gates [list [gate_depth $inst] $inst]
  }
}

# Buffers in front of a clock pin until it is within the tolerance (ps) of
# the target, half a stage of the cell. A buffer that overshoots by more than
# the pin lacked before it is taken out again.
proc delay_pin {iterm target cell {tolerance 12.5}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [box_centre [$iterm getBBox]] x y
  # 4 um below the pin, or above it next to the core's south edge
  set below [expr {double($y) / $dbu - 4.0}]
  if {$below < double([[[ord::get_db_block] getCoreArea] yMin]) / $dbu} {
    set below [expr {double($y) / $dbu + 4.0}]
  }
  set location [list [expr {double($x) / $dbu}] $below]
  set pin [iterm_pin $iterm]
  set count 0
  while {$count < 16 && [set before [late_arrival $pin]] < $target - $tolerance} {
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
      -buffer_name clkdelay_pin -net_name clk_delay_pin
    estimate_parasitics -placement
    if {[late_arrival $pin] - $target > $target - $before} {
      set net    [$iterm getNet]
      set buffer [[$net getFirstOutput] getInst]
      set input  [[$buffer findITerm A] getNet]
      $iterm disconnect
      $iterm connect $input
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    incr count
  }
  return $count
}

# Registers behind a gate or branch less the arrival at its clock input
proc gate_insertion {inst} {
  set behind [mean_arrival [tree_registers [gate_output $inst] 1]]
  if {$behind eq ""} {
    return ""
  }
  return [expr {$behind - [late_arrival [iterm_pin [gate_input $inst]]]}]
}

# Gates behind other gates
set hung       {}
set references {}
foreach entry [lsort -integer -decreasing -index 0 $gates] {
  lassign $entry depth inst
  if {$depth == 0} {
    continue
  }
  set clock_pin [gate_input $inst]
  set root      [tree_root [$clock_pin getNet]]
  if {![dict exists $references [$root getName]]} {
    dict set references [$root getName] [mean_arrival [tree_registers $root 0]]
  }
  set reference [dict get $references [$root getName]]
  set insertion [gate_insertion $inst]
  if {$insertion eq "" || $reference eq ""} {
    continue
  }
  hang $clock_pin $root [expr {$reference - $insertion}] 150.0
  lappend hung [list gate [$inst getName]/CLK $insertion 0.0]
}

# The branch roots and gates of the main tree, each with the group that it
# clocks. A gate belongs to the branch whose registers share its patterns.
proc branch_group {inst} {
  foreach branch $::clock_branches {
    lassign $branch name buffer patterns
    if {$buffer eq [$inst getName]} {
      return $name
    }
    foreach pattern $patterns {
      if {$pattern ne "*" && [string match $pattern [$inst getName]]} {
        return $name
      }
    }
  }
  return ""
}

set main {}
foreach entry $gates {
  lassign $entry depth inst
  if {$depth != 0} {
    continue
  }
  set insertion [gate_insertion $inst]
  if {$insertion ne ""} {
    lappend main [list $inst [branch_group $inst] $insertion]
  }
}

# A group with gates (the queues) stands later than the others by half the
# mean insertion of its gates, so that the gates' enables and the registers'
# data from the fe_ pins lose the same share of their budget. The offset is
# held to a quarter of the port-register limit (5% of the period) to leave
# room for routing.
set period       [expr {[[sta::find_clock clk] period] * 1e12}]
set offset_limit [expr {0.05 * $period / 4.0}]
set dbu          [$block getDbUnitsPerMicron]
set insertions   {}
foreach entry $main {
  lassign $entry inst group insertion
  if {![is_branch $inst] && $group ne ""} {
    dict lappend insertions $group $insertion
  }
}
set offsets {}
dict for {group values} $insertions {
  dict set offsets $group [expr {min([tcl::mathop::+ {*}$values] / [llength $values] / 2.0, $offset_limit)}]
}

# The common latency is that of the branch whose registers come last as
# built, less its offset. Crossbar stage 1 stands at the west edge, where no
# net of the tree comes much earlier than the one that it was built on, so
# its offset ahead of the others is made by delaying the others.
proc common_latency {main offsets} {
  set level 0.0
  foreach entry $main {
    lassign $entry inst group insertion
    if {[is_branch $inst]} {
      set offset [expr {[dict exists $offsets $group] ? [dict get $offsets $group] : 0.0}]
      set built  [expr {[late_arrival [iterm_pin [gate_input $inst]]] + $insertion}]
      set level  [expr {max($level, $built - $offset)}]
    }
  }
  return $level
}

# Crossbar stages clocked apart
# Stage 1 captures from the xbar_in_ pins, whose minimum delay of 0 against
# the reference register left it about 30 ps short of hold at FF before
# repair, while its setup had 175 ps to spare at SS (release 1.0.1). With
# the hold repair's 8 ps margin, one delay cell of about 36 ps at FF fell
# just short. Stage 1 is clocked 30 ps (at the slowest corner loaded) ahead
# of the common latency, and stage 2, whose xbar_out_ paths had 247 ps of
# setup and 66 ps of hold, as far behind it, so that the mean of the top's
# registers stays in place and both stay inside the port-register window.
# report_clock.tcl holds the two stages at least 7% of the mean insertion
# apart. With 20 ps each side the routed top of run sd_2 had them 29.4 ps
# apart, 5.07% of its 579.5 ps, so the offset is 30 ps.
set xbar_offset 30.0
dict set offsets xbar_stage1 [expr {-$xbar_offset}]
dict set offsets xbar_stage2 $xbar_offset
set level [common_latency $main $offsets]
utl::info FLW 994 [format "post_cts: branch registers at %.1f ps, crossbar stages %+.1f and %+.1f ps" \
  $level [dict get $offsets xbar_stage1] [dict get $offsets xbar_stage2]]

# Branches first, then the gates, each behind delay buffers where no net of
# the main tree comes late enough. A pin hung far from its net gets the long
# wire's repeaters only afterwards (repair_clock_nets), which moved stage 1
# 37 ps later than its target, so every pin is hung a second time once the
# repeaters and their legal sites are in place.
foreach pass {1 2} {
  foreach kind {branch gate} {
    foreach entry $main {
      lassign $entry inst group insertion
      if {($kind eq "branch") != [is_branch $inst]} {
        continue
      }
      set offset    [expr {[dict exists $offsets $group] ? [dict get $offsets $group] : 0.0}]
      set clock_pin [gate_input $inst]
      set target    [expr {$level + $offset - $insertion}]
      hang $clock_pin [tree_root [$clock_pin getNet]] $target 150.0
      set stages [delay_pin $clock_pin $target BUFx24_ASAP7_75t_L]
      if {$pass == 1} {
        lappend hung [list $kind [$inst getName]/[[$clock_pin getMTerm] getName] $insertion $offset]
      }
      utl::info FLW 989 [format "post_cts: pass %d, %s %s, insertion %.1f ps, target %.1f ps, arrival %.1f ps, %d delay buffers" \
        $pass $kind [$inst getName] $insertion $target [late_arrival [iterm_pin $clock_pin]] $stages]
    }
  }
  if {$pass == 1} {
    repair_clock_nets -max_wire_length 80
    detailed_placement
    estimate_parasitics -placement
  }
}

# Tree buffers that drove only a moved pin are left without loads
set unloaded 1
set removed  0
while {$unloaded} {
  set unloaded 0
  foreach inst [$block getInsts] {
    if {![is_tree_buffer $inst]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    set input  "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} {
      continue
    }
    if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set unloaded 1
  }
}
estimate_parasitics -placement
utl::info FLW 993 "post_cts: $removed clock buffers without loads removed"

# ----------------------------------------------------------------------------
# Sensor
# ----------------------------------------------------------------------------
# The sensor has no tree of its own and joins the registers that it talks to.
# The partitions are collected for the branch below.
set partitions {}
foreach entry $::block_clock_pins {
  lassign $entry name root_name
  set inst      [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  set root      [$block findNet $root_name]
  if {![string match cmc_* [[$inst getMaster] getName]]} {
    hang $clock_pin $root [mean_arrival [tree_registers $root 0]] 60.0
    lappend hung [list sensor $name/clk 0.0]
  } else {
    # A view written from 3_place has no clock tree, and the balance below
    # would then put the partitions' registers at their clock pins
    set insertion [block_insertion [[$inst getMaster] getName]]
    if {$insertion <= 0.0} {
      utl::error FLW 986 "post_cts: the view of $name has no clock insertion delay; write it with ABSTRACT_SOURCE=4_cts"
    }
    lappend partitions [list $name $root $insertion]
  }
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The partitions' own trees are longer than the top's, so they take a branch
# of their own from the clock port, and the top's tree is delayed at its root
# until its registers' mean meets the partitions' registers. The directory,
# whose clock pin lies next to the port, hangs on the branch's root behind
# enough buffers to meet the slices.
set root [lindex $partitions 0 1]
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
    set top_root [$iterm getInst]
  }
}
set cell [[$top_root getMaster] getName]
set port [$root get1stBTerm]
set core [$block getCoreArea]
lassign [box_centre [$port getBBox]] port_x port_y
set location [list [expr {double($port_x) / $dbu}] [expr {double([$core yMin]) / $dbu + 1.0}]]

set slices {}
set others {}
set loads  {}
foreach partition $partitions {
  set clock_pin [[$block findInst [lindex $partition 0]] findITerm clk]
  if {[[[$clock_pin getInst] getMaster] getName] eq "cmc_slice"} {
    lappend slices $partition
    $clock_pin connect $root
    lappend loads [iterm_pin $clock_pin]
  } else {
    lappend others $partition
  }
}
estimate_parasitics -placement
insert_buffer -buffer_cell $cell -net [$root getName] -load_pins $loads -location $location \
  -buffer_name clkbuf_partitions -net_name clk_partitions

# The branch is built here rather than by a second run of the tree builder,
# whose characterisation fails in the session that built the main tree
# (CTS-0065). A trunk buffer stands at the slices' centre and one buffer next
# to each slice's clock pin, and the long wires are then cut at 80 um, which
# keeps the slew at the slices' pins near the tree's own.
set branch [[[$block findInst [lindex $slices 0 0]] findITerm clk] getNet]
set sum_x 0.0
set sum_y 0.0
foreach load $loads {
  lassign [box_centre [[$block findITerm [get_full_name $load]] getBBox]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre [list [expr {$sum_x / [llength $loads] / $dbu}] [expr {$sum_y / [llength $loads] / $dbu - 4.0}]]
insert_buffer -buffer_cell $cell -net [$branch getName] -load_pins $loads -location $centre \
  -buffer_name clkbuf_slices -net_name clk_slices
foreach load $loads {
  lassign [box_centre [[$block findITerm [get_full_name $load]] getBBox]] x y
  estimate_parasitics -placement
  insert_buffer -buffer_cell $cell -load_pins [list $load] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 4.0}]] \
    -buffer_name clkbuf_slice -net_name clk_slice
}
estimate_parasitics -placement
repair_clock_nets -max_wire_length 80

# The buffers that cut the long wires stand on the wire's straight line,
# which crosses the directory. Legalised only by the repair after this
# script, one of them moved 61 um and the slices' clock pins came 57 ps
# later than they had been aligned (release 1.0.1). They are legalised
# before any arrival is measured.
detailed_placement
estimate_parasitics -placement

# Each partition's registers are aimed at the top's mean plus an offset of
# its own at SS, the slowest corner loaded here. From SS to FF the slices'
# branch, mostly wire, and their own trees shrink less than the top's tree of
# cells, so a slice's registers moved 15.6 to 23.6 ps later against the
# top's mean, and the directory, behind a chain of delay buffers, 7.9 ps
# earlier (trial top on the sd_2 slice views after its tree stage,
# scripts/report_clock.tcl at SS and FF). Each is aimed at about half its
# move the other way, so that review case C6's 25 ps holds at SS, TT and FF.
set ::partition_offsets {cmc_slice -10.0 cmc_dir 4.0}

proc partition_offset {name} {
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  return [dict get $::partition_offsets $master]
}

# A partition's mean register arrival less its offset, in ps
proc partition_registers {partition} {
  lassign $partition name root insertion
  return [expr {[late_arrival [sta::find_pin $name/clk]] + $insertion - [partition_offset $name]}]
}

# The directory hangs on the branch's root, next to its clock pin
foreach partition $others {
  set clock_pin [[$block findInst [lindex $partition 0]] findITerm clk]
  $clock_pin connect $branch
}
estimate_parasitics -placement

# Delay stages between the port and the top's root buffer, until the top's
# mean is no earlier than the latest partition's aim, so that every
# partition is then delayed onto its aim
set stage_input [iterm_pin [$top_root findITerm A]]
set stages 0
while {$stages < 16} {
  set top_mean [mean_arrival [tree_registers $root 1]]
  set latest   [tcl::mathfunc::max {*}[lmap partition $partitions {partition_registers $partition}]]
  utl::info FLW 984 [format "post_cts: top registers %.1f ps, latest partition aim %.1f ps" $top_mean $latest]
  if {$latest <= $top_mean} {
    break
  }
  insert_buffer -buffer_cell $cell -load_pins [list $stage_input] -location $location \
    -buffer_name clkdelay_$stages -net_name clk_delay_$stages
  estimate_parasitics -placement
  set top_root [[[[$top_root findITerm A] getNet] getFirstOutput] getInst]
  set stage_input [iterm_pin [$top_root findITerm A]]
  incr stages
}
utl::info FLW 985 "post_cts: $stages delay stages ahead of the top's tree"

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------
# The leaves next to the clock port, which clock the done queue, part of the
# command queue and the reset synchronisers, arrive 50 to 70 ps before the
# mean of their clock's registers at SS. Those registers sit on port paths,
# whose arrival must stay within 5% of the period of the mean. Every leaf
# more than 25 ps early gets buffers of its own driver's cell at its driver
# until it is within half a stage of the mean. A leaf of a group that is
# clocked ahead of the common latency by design (crossbar stage 1) is
# measured from the mean less its group's offset instead, so that the step
# does not undo the offset: on the top of the sd_2 views it had delayed all
# 15 leaves of stage 1 from 561-567 to 587-593 ps against a mean of 594.7 ps.
proc pins_mean {pins} {
  set times {}
  foreach pin $pins {
    set time [late_arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Register clock pins of a clock, without the blocks, by leaf net
proc clock_leaves {clock} {
  set leaves {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || [late_arrival $pin] eq ""} {
      continue
    }
    dict lappend leaves [[$iterm getNet] getName] $pin
  }
  return $leaves
}

set delayed {}
foreach clock {clk reg_clk} {
  set leaves [clock_leaves $clock]
  set mean [pins_mean [concat {*}[dict values $leaves]]]
  dict for {name pins} $leaves {
    set leaf_mean [pins_mean $pins]
    set driver [[$block findNet $name] getFirstOutput]
    set group  [branch_group [[sta::sta_to_db_pin [lindex $pins 0]] getInst]]
    set aim    $mean
    if {[dict exists $offsets $group] && [dict get $offsets $group] < 0.0} {
      set aim [expr {$mean + [dict get $offsets $group]}]
    }
    if {$leaf_mean > $aim - 25.0 || $driver eq "NULL" || [is_gate [$driver getInst]]} {
      continue
    }
    set leaf_cell [[[$driver getInst] getMaster] getName]
    set first [sta::sta_to_db_pin [lindex $pins 0]]
    set before $leaf_mean
    set count 0
    while {$count < 4 && $leaf_mean < $aim - 12.5} {
      set net [$first getNet]
      lassign [box_centre [[$net getFirstOutput] getBBox]] x y
      insert_buffer -buffer_cell $leaf_cell -net [$net getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkdelay_leaf -net_name clk_delay_leaf
      estimate_parasitics -placement
      set leaf_mean [pins_mean $pins]
      incr count
    }
    lappend delayed [list $clock $name [llength $pins] $count $leaf_cell $before $leaf_mean $mean]
  }
}
foreach entry $delayed {
  utl::info FLW 987 [format "post_cts: %s leaf %s (%d registers), %d x %s, %.1f to %.1f ps, mean %.1f ps" \
    {*}$entry]
}

# Crossbar stages apart
# The branch pins are hung on the designed offsets before the delay stages
# ahead of the top's tree, which the two branches do not share alike, and a
# BUFx24 step is about 25 ps. On the top of run sd_3 the stages' registers
# came out 19.4 ps apart at SS of the 60 ps designed. The separation is
# therefore measured at the registers once the top's own tree is complete,
# and stage 2 is delayed until it is within 4 ps of the design. This comes
# before the partitions are aligned, since it moves the top's mean. BUFx12f is
# the step, since it added the least at the stage's registers of the buffers
# tried (17 ps at SS, against 25 ps for BUFx24 and 30 ps for BUFx4, which
# drives the branch root's large input slowly).
proc stage_mean {stage} {
  set times {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match $stage.* [get_full_name [get_cells -of_objects $pin]]]} {
      set time [late_arrival $pin]
      if {$time ne ""} {
        lappend times $time
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set stage2_pin [gate_input [$block findInst clkbranch_xbar_stage2]]
set before     [expr {[stage_mean u_xbar_stage2] - [stage_mean u_xbar_stage1]}]
set target     [expr {[late_arrival [iterm_pin $stage2_pin]] + 2.0 * $xbar_offset - $before}]
set stages     [delay_pin $stage2_pin $target BUFx12f_ASAP7_75t_L 4.0]
detailed_placement
estimate_parasitics -placement
utl::info FLW 977 [format "post_cts: crossbar stages %.1f ps apart, %d delay buffers on stage 2, then %.1f ps" \
  $before $stages [expr {[stage_mean u_xbar_stage2] - [stage_mean u_xbar_stage1]}]]

# Partitions onto their aims, once the top's tree has every buffer: tree
# buffers to within half their stage, then a small buffer to within half of
# its own. Legalising the buffers moves them a few um, so the pins are
# measured again after it, and a pin that legalisation left more than the
# fine tolerance early is trimmed once more (a late one stays: delay is only
# ever added).
set fine_cell BUFx4_ASAP7_75t_L
detailed_placement
estimate_parasitics -placement
for {set round 0} {$round < 2} {incr round} {
  set top_mean [mean_arrival [tree_registers $root 1]]
  foreach partition $partitions {
    lassign $partition name root_net insertion
    set clock_pin [[$block findInst $name] findITerm clk]
    set target [expr {$top_mean + [partition_offset $name] - $insertion}]
    set coarse [delay_pin $clock_pin $target $cell]
    set fine   [delay_pin $clock_pin $target $fine_cell 4.0]
    utl::info FLW 978 [format "post_cts: round %d, %s, aim %+.1f ps, %d + %d delay buffers, registers %+.1f ps from the top's mean" \
      $round $name [partition_offset $name] $coarse $fine \
      [expr {[late_arrival [sta::find_pin $name/clk]] + $insertion - $top_mean}]]
  }
  detailed_placement
  estimate_parasitics -placement
}

# Each hung pin's arrival against its target, once every pin has its place
# and every new buffer a legal site
set top_mean [mean_arrival [tree_registers $root 1]]
set report [open $::env(REPORTS_DIR)/hung_clock_pins.rpt w]
puts $report "late rising arrival at the slowest corner loaded, ps"
puts $report [format "%-50s %-30s %9s %9s %9s %9s" pin net insertion target arrival early]
foreach entry $hung {
  lassign $entry kind name insertion offset
  set pin   [sta::find_pin $name]
  set iterm [$block findITerm $name]
  set tree  [tree_root [$iterm getNet]]
  set reference [mean_arrival [tree_registers $tree 0]]
  if {[$tree getName] eq [$root getName]} {
    set reference $top_mean
  }
  switch $kind {
    gate      { set target [expr {$reference + $offset - $insertion}] }
    branch    { set target [expr {$reference + $offset - $insertion}] }
    sensor    { set target $reference }
  }
  set arrival [late_arrival $pin]
  puts $report [format "%-50s %-30s %9.1f %9.1f %9.1f %9.1f" \
    $name [[$iterm getNet] getName] $insertion $target $arrival [expr {$target - $arrival}]]
}
foreach partition $partitions {
  lassign $partition name root_net insertion
  set target  [expr {$top_mean + [partition_offset $name] - $insertion}]
  set arrival [late_arrival [sta::find_pin $name/clk]]
  puts $report [format "%-50s %-30s %9.1f %9.1f %9.1f %9.1f" \
    $name/clk [[[$block findITerm $name/clk] getNet] getName] $insertion $target $arrival \
    [expr {$target - $arrival}]]
}
close $report

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------
# Every block pin is hung above, so the common step has no macro clock pin
# left to place
set ::macro_clock_pins {}
source [file join [file dirname [info script]] .. common post_cts.tcl]
