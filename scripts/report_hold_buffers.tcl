# ============================================================================
# report_hold_buffers.tcl: hold buffers of a routed level by cause
# ============================================================================
# Each chain of hold buffers (instances named hold*) is traced from the cell
# that drives it to the pins that it protects, and counted under one cause:
# scan shift (a register's output into a scan input), macro inputs (SRAMs in a
# partition, partitions at the top), port inputs, or functional paths.

if {![info exists ::env(LAYOUT_DB)] || ![file exists $::env(LAYOUT_DB)]} {
  puts "FAIL database missing"
  exit 1
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Driver class of a chain's input net
proc source_of {net} {
  if {[llength [$net getBTerms]]} {
    return port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[is_hold $inst]} {
      return hold
    } elseif {[$master isBlock]} {
      return sram
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      return register
    } elseif {[string match input* [$inst getName]]} {
      return port
    }
  }
  return logic
}

# Sink class of one load pin
proc sink_of {iterm} {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  set pin    [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return sram
  } elseif {[string match SDF* [$master getName]] && $pin eq "SI"} {
    return scan_input
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    return register
  } elseif {[string match output* [$inst getName]]} {
    return port
  }
  return logic
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Port name with its bus index and partition number taken out
proc port_group {net} {
  # Walk back through the port's input buffers
  set bterms [$net getBTerms]
  for {set step 0} {$step < 8 && ![llength $bterms] && $net ne "NULL"} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set net [input_net $driver]
    if {$net ne "NULL"} {
      set bterms [$net getBTerms]
    }
  }
  if {![llength $bterms]} {
    return unknown
  }
  regsub {\[[0-9]+\]$} [[lindex $bterms 0] getName] {} name
  regsub -all {_[0-9]+_} $name {_N_} name
  return $name
}

set causes      [dict create]
set port_groups [dict create]
set chains 0
set total  0
foreach head [$block getInsts] {
  if {![is_hold $head]} {
    continue
  }
  set source [source_of [input_net $head]]
  if {$source eq "hold"} {
    continue
  }

  set count 0
  set sinks {}
  set pending [list $head]
  while {[llength $pending]} {
    set inst    [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr count
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      } else {
        lappend sinks [sink_of $iterm]
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend sinks port
    }
  }

  if {"sram" in $sinks} {
    set cause "macro inputs"
  } elseif {$source eq "register" && "scan_input" in $sinks} {
    set cause "scan shift"
  } elseif {$source eq "port"} {
    set cause "port inputs"
    dict incr port_groups [port_group [input_net $head]] $count
  } else {
    set cause "functional"
  }
  dict incr causes $cause $count
  incr chains
  incr total $count
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts [format "%-14s %8s %7s" cause buffers share]
foreach cause {"scan shift" "macro inputs" "port inputs" "functional"} {
  set count [expr {[dict exists $causes $cause] ? [dict get $causes $cause] : 0}]
  set share [expr {$total ? 100.0 * $count / $total : 0.0}]
  puts [format "%-14s %8d %6.1f%%" $cause $count $share]
}
set logic 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
    incr logic
  }
}
set share [expr {$logic ? 100.0 * $total / $logic : 0.0}]
puts [format "%-14s %8d %6.1f%% of %d logic cells, in %d chains" total $total $share $logic $chains]

puts ""
puts [format "%-24s %8s" "port inputs by port" buffers]
foreach group [lsort [dict keys $port_groups]] {
  puts [format "%-24s %8d" $group [dict get $port_groups $group]]
}
