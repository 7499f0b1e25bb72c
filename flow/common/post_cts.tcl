# ============================================================================
# post_cts.tcl: macro clock pins, port budgets, then timing repair
# ============================================================================

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each pin taken off in pre_cts.tcl joins the leaf net, among those below
# its old net that clock registers, whose driver is nearest to it. Only
# buffers are followed, never a clock gate or an inverter, so the macro keeps
# its gating and polarity, and a leaf that only feeds clock gates is passed
# over, since it arrives well before the registers. A net that got no such
# leaf takes the pin back unchanged.
proc clock_tree_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driven 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match DFF* $master] || [string match SDF* $master]} {
        incr registers
      }
      if {![string match BUF* $master]} {
        continue
      }
      set output [[[$iterm getInst] getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
        set driven 1
      }
    }
    if {!$driven && $registers && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

set block [ord::get_db_block]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [$block findITerm $inst_name/$pin_name]
  set root  [$block findNet $net_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best $root
  set best_distance inf
  foreach net [clock_tree_leaf_nets $root] {
    set location [net_driver_location $net]
    if {$location eq ""} {
      continue
    }
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 971 "post_cts: $inst_name/$pin_name on [$best getName]"
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
if {[info exists ::env(SCAN_CHAINS)]} {
  source [file join [file dirname [info script]] scan_reorder.tcl]
}

# ----------------------------------------------------------------------------
# Port budgets against the built tree, then repair
# ----------------------------------------------------------------------------
# The flow builds the tree with SKIP_CTS_REPAIR_TIMING set. Reading the SDC
# again now lets at_mean_arrival refer the port delays to the tree's mean
# latency before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

# A level that sets CTS_REPAIR_SEPARATE repairs in an OpenROAD process of
# its own (cts_repair.tcl, run by the level's make target on 4_1_cts.odb).
# In this process the tree builder and the hooks have created and freed
# cells, and the timing repair's buffer removal then follows their memory
# addresses: the same repair came out under other database ids from one
# build to the next. On a database read fresh from its file it did not
# (runs/top_repeat.rst).
if {[info exists ::env(CTS_REPAIR_SEPARATE)] && $::env(CTS_REPAIR_SEPARATE)} {
  utl::info FLW 995 "post_cts: timing repair left to cts_repair.tcl"
} else {
  source [file join [file dirname [info script]] hold_repair.tcl]
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
}
