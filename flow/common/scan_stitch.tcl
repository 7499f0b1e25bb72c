# ============================================================================
# scan_stitch.tcl: stitch the scan chains by placed location
# ============================================================================

set block      [ord::get_db_block]
set db         [ord::get_db]
set chains     $::env(SCAN_CHAINS)
set max_length $::env(SCAN_MAX_LENGTH)
set dbu        [$block getDbUnitsPerMicron]

# First stages of synchronisers, which may never end a chain
set sync_pattern {*.stage1*}
if {[info exists ::env(SCAN_SYNC_FIRST_STAGE)]} {
  set sync_pattern $::env(SCAN_SYNC_FIRST_STAGE)
}

# ----------------------------------------------------------------------------
# Scan flops and their order
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]

# Chains over the limit are still stitched, so that placement goes on, and
# the floorplan check fails them.
if {$length > $max_length} {
  utl::warn FLW 911 "scan_stitch: $count flops need chains of $length, over the limit of $max_length"
}

# Each chain takes a vertical stripe of the core, runs north through the
# stripe's west half and returns south through its east half, so that both of
# its ends lie near the scan pins on the south edge.
set band [expr {round(5.4 * $dbu)}]

proc snake_key {x y band upward} {
  set row [expr {$y / $band}]
  if {!$upward} {
    set row [expr {-$row}]
  }
  set across [expr {($row % 2) ? -$x : $x}]
  return [list $row $across]
}

proc snake_order {flops band upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    lassign [snake_key $x $y $band $upward] row across
    lappend keyed [list $row $across $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set by_x [lsort -integer -index 1 $flops]
set chain_lists {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set stripe [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set west [lrange $stripe 0 [expr {$half - 1}]]
  set east [lrange $stripe $half end]
  set order [concat [snake_order $west $band 1] [snake_order $east $band 0]]

  # Keep a synchroniser's first stage off the end of the chain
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
  lappend chain_lists $order
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# scan_out is tied low in the RTL. Its tie, and any port buffer placed on it,
# are removed once nothing else reads them.
proc release_output {block port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    return
  }
  $port disconnect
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
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      return
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc port_location {port} {
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  utl::error FLW 912 "scan_stitch: port [$port getName] is not placed"
}

# A port buffer sits inside the core, straight in from its port
proc add_port_buffer {block master name port input output} {
  set core [$block getCoreArea]
  lassign [port_location $port] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
}

set buffer_master [$db findMaster $::env(PORT_BUFFER_CELL)]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# design [$block getName]"
puts $chain_file "# Every SDFH stage inverts: a bit at scan_in leaves scan_out after N clocks, inverted when N is odd."
puts $chain_file "# chain INDEX scan_in PORT scan_out PORT length N"
puts $chain_file "# INDEX POSITION INSTANCE (position 0 is next to scan_in, names as in the netlist)"

for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $chain_lists $chain]
  # The top's own chains follow the partitions' on the scan ports
  set port_index $chain
  if {[info exists ::env(SCAN_FIRST_CHAIN)]} {
    set port_index [expr {$chain + $::env(SCAN_FIRST_CHAIN)}]
  }
  set in_port  [$block findBTerm "scan_in\[$port_index\]"]
  set out_port [$block findBTerm "scan_out\[$port_index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 913 "scan_stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }

  # Scan input through a port buffer
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $in_net
  }
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  add_port_buffer $block $buffer_master "scan_in_buffer_$chain" $in_port $in_net $previous

  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$flop getId]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # Scan output from the chain's last stage through a port buffer
  release_output $block $out_port
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $out_port connect $out_net
  add_port_buffer $block $buffer_master "scan_out_buffer_$chain" $out_port $previous $out_net

  puts $chain_file "chain $port_index scan_in scan_in\[$port_index\] scan_out scan_out\[$port_index\] length [llength $order]"
  set position 0
  foreach flop $order {
    puts $chain_file "$chain $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
  utl::info FLW 914 "scan_stitch: chain $chain has [llength $order] flops"
}
close $chain_file
