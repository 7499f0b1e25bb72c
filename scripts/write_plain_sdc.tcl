# ============================================================================
# write_plain_sdc.tcl: level constraints with budgets resolved to numbers
# ============================================================================

set level  $::env(DESIGN_NAME)
set mode   $::env(PLAIN_MODE)
set corner $::env(PLAIN_CORNER)
set output $::env(PLAIN_OUT)
set stage  [expr {[info exists ::env(PLAIN_SOURCE)] ? $::env(PLAIN_SOURCE) : "6_final"}]
set corner_names {slow SS typical TT fast FF}

if {![dict exists $corner_names $corner]} {
  error "write_plain_sdc: unknown corner $corner"
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# The hand-off is written from extracted parasitics only. Earlier stages are
# estimated, for trying the script before routing.
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($stage.spef)"
} elseif {$stage eq "6_final"} {
  error "write_plain_sdc: $spef is missing"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Constraints as sign-off reads them
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
set ::env(FLOW_SCAN_EN_FREE) 0
unset -nocomplain ::env(SDC_TIMING_MODEL)
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_ROLE)   $corner
set ::env(SIGNOFF_CORNER) [dict get $corner_names $corner]
read_sdc $::env(PLAIN_SDC)

# Loads set by the SDC after the SPEF are timed wrongly until it is read again
if {[file exists $spef]} {
  read_spef $spef
}

if {[sta::unit_scale_abbreviation time] ne "p" || [sta::unit_scale_abbreviation capacitance] ne "f"} {
  error "write_plain_sdc: the units are not ps and fF"
}

set written $output.tool
write_sdc -no_timestamp -digits 4 $written

# ----------------------------------------------------------------------------
# Reference arrivals
# ----------------------------------------------------------------------------
# The SPEF read after the SDC leaves the arrivals out of date, and the
# arrival helper reads them without updating them, so timing is updated
# first (on the directory, the reference register had none without it).
sta::worst_slack -max

# OpenSTA times a port delay with a reference pin from that pin's late clock
# arrival for -max and its early arrival for -min, on inputs and outputs
# alike. The numbers below add the same arrival, so the ports are timed as
# sign-off timed them. They include every latency of the clock, so they are
# written with the flags that keep OpenSTA from adding a generated clock's
# source latency once more.
proc rising_arrival {vertex clock side} {
  set found {}
  dict for {key time} [::clock_arrival::edges $vertex rise $side] {
    if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
      lappend found $time
    }
  }
  if {[llength $found] != 1} {
    error "write_plain_sdc: [get_full_name [$vertex pin]] has [llength $found] rising arrivals of $clock"
  }
  return [sta::time_sta_ui [lindex $found 0]]
}

proc reference_arrival {pin_name clock side} {
  return [rising_arrival [lindex [[get_pins $pin_name] vertices] 0] $clock $side]
}

# A generated clock's path up to its own source pin (for reg_clk, clk's tree
# up to the register-clock ICG) is common to every register of that clock.
# OpenSTA credits its early-to-late spread as reconvergence pessimism on an
# output delay without a reference pin as well, where the reference arrival
# already holds it, so output delays of a generated clock take it back.
proc source_credit {clock} {
  set clock_object [sta::find_clock $clock]
  if {![$clock_object is_generated]} {
    return 0.0
  }
  set credit 0.0
  foreach source [get_property [get_clocks $clock] sources] {
    set vertex [lindex [$source vertices] 0]
    set spread [expr {[rising_arrival $vertex $clock max] - [rising_arrival $vertex $clock min]}]
    set credit [expr {max($credit, $spread)}]
  }
  return $credit
}

set arrivals {}
set credits  {}
set resolved 0
set lines {}
set source [open $written]
foreach line [split [read $source] \n] {
  if {[regexp {^(set_(input|output)_delay) (\S+) (-clock \[get_clocks \{([^\}]+)\}\]) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
         $line -> command direction value clock clock_name side flags pin ports]} {
    if {![dict exists $arrivals $pin $side]} {
      dict set arrivals $pin $side [reference_arrival $pin $clock_name $side]
    }
    if {![dict exists $credits $clock_name]} {
      dict set credits $clock_name [source_credit $clock_name]
    }
    set arrival [dict get $arrivals $pin $side]
    set credit  [dict get $credits $clock_name]
    if {$direction eq "input"} {
      set value [expr {$value + $arrival}]
    } elseif {$side eq "max"} {
      set value [expr {$value - $arrival + $credit}]
    } else {
      set value [expr {$value - $arrival - $credit}]
    }
    set line [format "%s %.4f %s -%s %s-source_latency_included -network_latency_included %s" \
      $command $value $clock $side $flags $ports]
    incr resolved
  }
  if {[string match "*reference_pin*" $line]} {
    error "write_plain_sdc: a reference pin is left in: $line"
  }
  if {[string match "###*" $line] || $line eq "# Created by write_sdc" || $line eq ""} {
    continue
  }
  lappend lines $line
}
close $source
file delete $written

# After the tree every budget has a reference pin, so none means the clocks
# were left ideal
if {!$resolved} {
  error "write_plain_sdc: no port delay had a reference pin"
}

# ----------------------------------------------------------------------------
# Plain file
# ----------------------------------------------------------------------------
set plain [open $output w]
puts $plain "# $level, $mode mode, [dict get $corner_names $corner] corner, from [file tail $::env(PLAIN_SDC)] on $stage"
puts $plain "# Parasitics $parasitics"
puts $plain "# Port delays count from the clock edge at the clock port. Each budget"
puts $plain "# holds the late (max) or early (min) arrival of its reference register:"
dict for {pin sides} $arrivals {
  dict for {side arrival} $sides {
    puts $plain [format "#   %-56s %-4s %9.4f ps" $pin $side $arrival]
  }
}
dict for {clock credit} $credits {
  if {$credit > 0} {
    puts $plain [format "# Output delays of %s hold its source-path spread of %.4f ps" $clock $credit]
  }
}
puts $plain "set_units -time ps -capacitance fF"
foreach line $lines {
  puts $plain $line
}
close $plain

# ----------------------------------------------------------------------------
# Reference slack
# ----------------------------------------------------------------------------
# Port slack with the level's own SDC, which check_plain_sdc.tcl compares
# with the plain file's
source [file join [file dirname [info script]] port_slacks.tcl]
set reference [open $::env(PLAIN_REFERENCE) w]
dict for {key slack} [port_slacks] {
  puts $reference [concat $key [format %.4f $slack]]
}
close $reference

utl::info FLW 961 "write_plain_sdc: $level $mode at $corner, $resolved port delays resolved, written to $output"
