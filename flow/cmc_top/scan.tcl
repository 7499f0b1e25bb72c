# ============================================================================
# scan.tcl: stitch the top's own chains and check their ports
# ============================================================================

source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# The top's chains must start and end on their own ports, and the partitions'
# scan ports must still reach only the partitions. Port and repair buffers
# are looked through.
proc scan_ends {net} {
  set ends {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {[[$other getMTerm] getSigType] eq "SIGNAL" && $other ne $iterm} {
            lappend nets [$other getNet]
          }
        }
      } else {
        lappend ends $inst
      }
    }
  }
  return $ends
}

set block [ord::get_db_block]
set first $::env(SCAN_FIRST_CHAIN)
foreach port [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [$port getName] -> direction index]} {
    continue
  }
  set partition 0
  set flops 0
  foreach inst [scan_ends [$port getNet]] {
    if {[[$inst getMaster] isBlock]} {
      incr partition
    } else {
      incr flops
    }
  }
  if {$index < $first && (!$partition || $flops)} {
    utl::error FLW 968 "scan: [$port getName] belongs to a partition but is stitched into the top's chains"
  }
  if {$index >= $first && ($partition || !$flops)} {
    utl::error FLW 969 "scan: [$port getName] is not stitched into the top's chains"
  }
}
utl::info FLW 970 "scan: chains $first to [expr {$first + $::env(SCAN_CHAINS) - 1}] on their own ports"
