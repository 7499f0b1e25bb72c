# ============================================================================
# scan_reorder.tcl: order each scan chain by clock-tree leaf
# ============================================================================
# Sourced after the clock tree is built and before timing repair. Each chain
# keeps its flops and its ports. Its flops are gathered by the leaf net that
# clocks them, so that shift paths run between flops of one leaf, with almost
# no skew, and only one step in each leaf crosses to another. Leaves follow
# each other in the placed order of the stitch, and flops within a leaf too.

set block [ord::get_db_block]

set sync_pattern {*.stage1*}
if {[info exists ::env(SCAN_SYNC_FIRST_STAGE)]} {
  set sync_pattern $::env(SCAN_SYNC_FIRST_STAGE)
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
set flop_by_name [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flop_by_name [string map {\\ {}} [$inst getName]] $inst
  }
}

set chain_file_name $::env(RESULTS_DIR)/scan_chains.txt
set channel [open $chain_file_name]
set header {}
set chain_ports [dict create]
set chain_flops [dict create]
foreach line [split [read $channel] "\n"] {
  if {[string match "#*" $line]} {
    lappend header $line
  } elseif {[regexp {^chain (\d+) scan_in (\S+) scan_out (\S+) length (\d+)$} $line -> port_index in_name out_name length]} {
    set chain [dict size $chain_ports]
    dict set chain_ports $chain [list $port_index $in_name $out_name]
    dict set chain_flops $chain {}
  } elseif {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    if {![dict exists $flop_by_name $name]} {
      utl::error FLW 915 "scan_reorder: $name of chain $chain is not in the design"
    }
    dict lappend chain_flops $chain [dict get $flop_by_name $name]
  } elseif {[string trim $line] ne ""} {
    utl::error FLW 916 "scan_reorder: unreadable line in $chain_file_name: $line"
  }
}
close $channel
if {[dict size $chain_ports] != $::env(SCAN_CHAINS)} {
  utl::error FLW 917 "scan_reorder: [dict size $chain_ports] chains listed, $::env(SCAN_CHAINS) expected"
}

# ----------------------------------------------------------------------------
# Chains as connected
# ----------------------------------------------------------------------------
# The list gives each chain's flops, but its order is taken from the netlist:
# this script rewrites the list, so a clock-tree stage run again on the same
# placement reads the order of the earlier run, while the database still
# holds the stitch. Each step is traced from the scan input, or from a
# flop's QN, through buffers to the SI pin of the chain's next flop.
proc next_flop {net members visited} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $members $name]
          && ![dict exists $visited $name]} {
        return $inst
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return "NULL"
}

dict for {chain ports} $chain_ports {
  set listed [dict get $chain_flops $chain]
  set members [dict create]
  foreach flop $listed {
    dict set members [$flop getName] 1
  }
  set visited [dict create]
  set traced {}
  set net [[$block findBTerm [lindex $ports 1]] getNet]
  while {[llength $traced] < [llength $listed]} {
    set flop [next_flop $net $members $visited]
    if {$flop eq "NULL"} {
      break
    }
    lappend traced $flop
    dict set visited [$flop getName] 1
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $traced] != [llength $listed]} {
    utl::error FLW 921 "scan_reorder: chain $chain traced through [llength $traced] of [llength $listed] listed flops"
  }
  if {$traced ne $listed} {
    utl::warn FLW 922 "scan_reorder: chain $chain is listed in another order than it is connected, the connected order is used"
  }
  dict set chain_flops $chain $traced
}

# ----------------------------------------------------------------------------
# Order by leaf
# ----------------------------------------------------------------------------
proc leaf_order {flops} {
  set positions [dict create]
  set position 0
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    set leaf [expr {$net eq "NULL" ? "" : [$net getName]}]
    dict lappend positions $leaf [list $position $flop]
    incr position
  }
  set groups {}
  dict for {leaf members} $positions {
    set total 0
    foreach member $members {
      incr total [lindex $member 0]
    }
    lappend groups [list [expr {double($total) / [llength $members]}] $members]
  }
  set ordered {}
  foreach group [lsort -real -index 0 $groups] {
    foreach member [lsort -integer -index 0 [lindex $group 1]] {
      lappend ordered [lindex $member 1]
    }
  }
  return [list $ordered [dict size $positions]]
}

proc crossings_of {flops} {
  set count 0
  set previous ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr count
    }
    set previous $leaf
  }
  return $count
}

# Buffers left driving nothing once an SI pin moves away
proc release_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# ----------------------------------------------------------------------------
# Restitching
# ----------------------------------------------------------------------------
set channel [open $chain_file_name w]
puts $channel [join $header "\n"]

dict for {chain ports} $chain_ports {
  lassign $ports port_index in_name out_name
  set flops [dict get $chain_flops $chain]
  set before [crossings_of $flops]
  lassign [leaf_order $flops] order leaves

  set last [expr {[llength $order] - 1}]
  if {[string match $sync_pattern [[lindex $order $last] getName]]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      if {![string match $sync_pattern [[lindex $order $index] getName]]} {
        set swapped [lindex $order $index]
        lset order $index [lindex $order $last]
        lset order $last $swapped
        break
      }
    }
  }

  # Chain head and tail as the stitch left them
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set out_port [$block findBTerm $out_name]
  set tail "NULL"
  foreach iterm [[$out_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          set tail $input
        }
      }
    }
  }
  if {$head eq "NULL" || $tail eq "NULL"} {
    utl::error FLW 918 "scan_reorder: chain $chain has no head net or no scan_out buffer"
  }

  set old_nets [list [$tail getNet]]
  foreach flop $flops {
    lappend old_nets [[$flop findITerm SI] getNet]
  }

  set previous $head
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      utl::error FLW 919 "scan_reorder: [$flop getName] drives no net from QN"
    }
  }
  $tail disconnect
  $tail connect $previous

  foreach net [lsort -unique $old_nets] {
    if {$net ne "NULL" && $net ne $head} {
      release_unloaded $net
    }
  }

  puts $channel "chain $port_index scan_in $in_name scan_out $out_name length [llength $order]"
  set position 0
  foreach flop $order {
    puts $channel "$chain $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
  utl::info FLW 920 "scan_reorder: chain $chain, [llength $order] flops on $leaves leaves, leaf crossings $before before and [crossings_of $order] after"
}
close $channel
