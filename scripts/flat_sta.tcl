# ============================================================================
# flat_sta.tcl: flat timing of the top with every partition
# ============================================================================

set levels {cmc_top cmc_slice cmc_dir}

# The midpoint of the early and late rising arrival at a register's clock
# pin, as at_mean_arrival measures a register. The timing must be up to date
# first, because OpenSTA crashes on an arrival property of a stale graph.
proc clock_pin_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

# OpenSTA passes no clock edge through an ICG whose CLK to GCLK fall arc
# carries a when condition on ENA and SE, so with test_mode holding SE high
# the gated clocks would lose their source latency in shift and capture mode.
# The sequential libraries are read from copies without that condition, as
# sign-off reads them, in the top's own session and in the flat one alike.
proc read_timer_liberty {lib folder} {
  if {[string match *SEQ* [file tail $lib]]} {
    set channel [open $lib rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $lib]} {
      set text [zlib gunzip $text]
    }
    set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {$count == 0} {
      error "flat_sta: no gated-clock condition found in $lib"
    }
    file mkdir $folder
    set lib [file join $folder [file rootname [file tail [string map {.gz {}} $lib]]].lib]
    set channel [open $lib.part wb]
    puts -nonewline $channel $text
    close $channel
    file rename -force $lib.part $lib
  }
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Reference registers of the top's own run (openroad)
# ----------------------------------------------------------------------------
# Run through the flow's "run" target with the top's settings, one mode and
# one corner a session, on the top's own database with the partitions'
# views. The parasitics are read before the SDC, as in sign-off, so that
# at_mean_arrival chooses its register on the real clock wires.
if {[info commands ord::get_db] ne "" && [info exists ::env(FLAT_REFERENCE)]} {
  set mode   $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set inputs [list $::env(FLAT_LEVEL_DB)]
  if {$::env(FLAT_SOURCE) eq "final"} {
    lappend inputs $::env(FLAT_LEVEL_SPEF)
  } elseif {$::env(FLAT_SOURCE) ne "placed"} {
    error "flat_sta: unknown source $::env(FLAT_SOURCE)"
  }
  foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
      error "flat_sta: $file is missing"
    }
  }

  set liberty_copies [file join [file dirname $::env(FLAT_REFERENCE)] liberty_$corner]
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_timer_liberty $lib $liberty_copies
  }
  read_db $::env(FLAT_LEVEL_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl

  if {$::env(FLAT_SOURCE) eq "final"} {
    read_spef $::env(FLAT_LEVEL_SPEF)
    set ::clock_tree_built 1
  } else {
    estimate_parasitics -placement
  }
  set ::env(FLOW_SCAN_EN_FREE) 0
  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_ROLE) $corner
  read_sdc $::env(FLAT_SDC)
  if {$::env(FLAT_SOURCE) eq "final"} {
    set_propagated_clock [all_clocks]
  }
  worst_slack -max

  # Before the tree at_mean_arrival names no register, and the budgets
  # count from the clock's edge
  set lines {}
  foreach clock [all_clocks] {
    set name  [get_name $clock]
    set words [at_mean_arrival $name]
    set mean  [mean_clock_arrival $name]
    if {[llength $words] == 4} {
      set pin     [get_full_name [lindex $words 3]]
      set arrival [clock_pin_arrival [lindex $words 3]]
    } else {
      set pin     -
      set arrival 0.0
    }
    lappend lines [list $name $pin [format %.2f $arrival] [format %.2f $mean]]
    puts [format "flat_sta: %s %s %s reference of %s %s %.2f ps, mean %.2f ps" \
      $::env(DESIGN_NAME) $mode $corner $name $pin $arrival $mean]
  }

  set channel [open $::env(FLAT_REFERENCE).part w]
  puts $channel [join $lines "\n"]
  close $channel
  file rename -force $::env(FLAT_REFERENCE).part $::env(FLAT_REFERENCE)
  exit 0
}

# ----------------------------------------------------------------------------
# Placed views (openroad)
# ----------------------------------------------------------------------------
# Through the flow's "run" target with a level's settings, the level's placed
# netlist and estimated parasitics are written to FLAT_VIEWS. They stand in
# for the routed views until every level is routed.
if {[info commands ord::get_db] ne ""} {
  set level  $::env(DESIGN_NAME)
  set output $::env(FLAT_VIEWS)
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(FLAT_PLACED_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Fill and taps have no Liberty cell and no place in a timing netlist
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }

  file mkdir $output
  estimate_parasitics -placement -spef_file $output/$level.spef
  write_verilog -remove_cells $physical $output/$level.v
  puts "flat_sta: placed views of $level written to $output"
  exit 0
}

# ----------------------------------------------------------------------------
# Flat timing (sta)
# ----------------------------------------------------------------------------
# One mode and one corner a session, from the views in FLAT_VIEWS and the
# top's reference record in FLAT_LEVEL_REFERENCE. FLAT_PATCH optionally names
# a script sourced after the record is read and before the constraints.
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

foreach name {FLAT_VIEWS FLAT_SOURCE FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_SDC FLAT_PATHS FLAT_LEVEL_REFERENCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop inputs missing $name
  }
}
set source $::env(FLAT_SOURCE)
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tag    ${mode}_$corner

switch $source {
  final {
    puts "FLAT SOURCE final: 6_final netlists with extracted parasitics, propagated clocks"
  }
  placed {
    puts "FLAT SOURCE placed: FALLBACK on placed netlists with estimated parasitics and ideal clocks, not a sign-off figure"
  }
  default {
    stop source $source final|placed
  }
}

set netlists {}
set spefs {}
foreach level $levels {
  foreach kind {v spef} {
    set file [file join $::env(FLAT_VIEWS) $level.$kind]
    if {![file readable $file] || [file size $file] == 0} {
      stop view_$level.$kind missing $file
    }
  }
  dict set netlists $level [file join $::env(FLAT_VIEWS) $level.v]
  dict set spefs    $level [file join $::env(FLAT_VIEWS) $level.spef]
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
# The slice and directory lists share the standard cells, so each file is
# read once
set libraries {}
foreach lib $::env(FLAT_LIBS) {
  if {$lib ni $libraries} {
    lappend libraries $lib
  }
}
set liberty_copies [file join [file dirname $::env(FLAT_PATHS)] liberty_$::env(FLAT_CORNER)]
foreach lib $libraries {
  read_timer_liberty $lib $liberty_copies
}

foreach level {cmc_slice cmc_dir cmc_top} {
  read_verilog [dict get $netlists $level]
}
link_design cmc_top

set partitions {}
foreach level {cmc_slice cmc_dir} {
  foreach cell [get_cells -quiet -filter "ref_name == $level" *] {
    dict set partitions [get_full_name $cell] $level
  }
}
set slices [llength [lsearch -all [dict values $partitions] cmc_slice]]
set directories [llength [lsearch -all [dict values $partitions] cmc_dir]]
item partitions ${slices}+$directories 4+1 [expr {$slices == 4 && $directories == 1}]

# ----------------------------------------------------------------------------
# Reference record of the top's own run
# ----------------------------------------------------------------------------
# One line for each clock: the register that the budgets count from, its
# arrival and the mean over the top's own registers, in ps. A register of
# "-" means that the top had no clock tree, so its budgets count from the
# clock's edge.
set record $::env(FLAT_LEVEL_REFERENCE)
if {![file readable $record] || [file size $record] == 0} {
  stop reference_record missing $record
}
set channel [open $record r]
set level_reference {}
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 4} {
    lassign $line clock pin arrival mean
    dict set level_reference $clock [dict create pin $pin arrival $arrival mean $mean]
  } elseif {[string trim $line] ne ""} {
    stop reference_record unreadable $line
  }
}
close $channel
if {![dict size $level_reference]} {
  stop reference_record empty $record
}

if {[info exists ::env(FLAT_PATCH)] && $::env(FLAT_PATCH) ne ""} {
  source $::env(FLAT_PATCH)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC is read before the parasitics, because a port load set after
# read_spef is timed wrongly and a second read_spef adds the wire
# capacitance again.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
if {$source eq "final"} {
  set ::clock_tree_built 1
}

# The top's database escapes the brackets of a bit in an instance name and
# the Verilog reader may not, so both spellings are tried
proc register_pin {name} {
  set plain [string map {\\ {}} $name]
  foreach candidate [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
    set pin [sta::find_pin $candidate]
    if {$pin ne "NULL" && $pin ne ""} {
      return $pin
    }
  }
  return ""
}

# The SDC counts each clock's budgets from the register that the top's own
# run chose, since at_mean_arrival on the assembly would also average over
# the partitions' registers
array unset ::flat_reference
dict for {clock entry} $level_reference {
  set pin [dict get $entry pin]
  if {$pin eq "-"} {
    set ::flat_reference($clock) ""
    continue
  }
  set object [register_pin $pin]
  if {$object eq ""} {
    stop reference_register_${clock}_$tag missing $pin
  }
  set ::flat_reference($clock) $object
}
read_sdc $::env(FLAT_SDC)
if {$source eq "final"} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Unannotated drivers are counted by instance before and after the SPEF files
# are read, so that a file that matches nothing shows as its own instance.
# After reading, a driver whose net has no load is not counted, since no
# extractor writes a net for an unused input.
proc has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return 1
  }
  set pins [$pin connected_pin_iterator]
  set found 0
  while {!$found && [$pins has_next]} {
    set found [[$pins next] is_load]
  }
  $pins finish
  return $found
}

proc unannotated {loaded_only} {
  global partitions
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  # Drivers stand one space in, and the unannotated loads of a partly
  # annotated driver two spaces in below it
  set counts {}
  foreach line [split $text "\n"] {
    if {![regexp {^ (\S.*)$} $line -> pin]} {
      continue
    }
    if {$loaded_only && ![has_load $pin]} {
      continue
    }
    set owner cmc_top
    set slash [string first / $pin]
    if {$slash > 0 && [dict exists $partitions [string range $pin 0 [expr {$slash - 1}]]]} {
      set owner [string range $pin 0 [expr {$slash - 1}]]
    }
    dict incr counts $owner
  }
  return $counts
}

proc read_parasitics {} {
  global spefs partitions
  read_spef [dict get $spefs cmc_top]
  dict for {instance level} $partitions {
    read_spef -path $instance [dict get $spefs $level]
  }
}

set drivers [unannotated 0]
read_parasitics
set missing [unannotated 1]
foreach owner [concat cmc_top [lsort [dict keys $partitions]]] {
  set total [expr {[dict exists $drivers $owner] ? [dict get $drivers $owner] : 0}]
  set left  [expr {[dict exists $missing $owner] ? [dict get $missing $owner] : 0}]
  if {$total == 0} {
    item annotated_${owner}_pct none 100.0 0
    continue
  }
  set fraction [expr {100.0 * ($total - $left) / $total}]
  item annotated_${owner}_pct [format %.2f $fraction] 100.0 [expr {$left == 0}]
}

# ----------------------------------------------------------------------------
# Reference arrivals
# ----------------------------------------------------------------------------
# The registers that the port delays count from are read back from the
# constraints as the timer holds them
set written [file join [file dirname $::env(FLAT_PATHS)] constraints_$tag.sdc]
write_sdc -no_timestamp $written
set channel [open $written r]
set used {}
foreach line [split [read $channel] "\n"] {
  if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\]} $line -> - clock]} {
    continue
  }
  set pin -
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pattern]} {
    set pin [get_full_name [get_pins $pattern]]
  }
  if {![dict exists $used $clock] || $pin ni [dict get $used $clock]} {
    dict lappend used $clock $pin
  }
}
close $channel
if {![dict size $used]} {
  stop reference_port_delays none $written
}

# The timing is brought up to date before arrivals are read
worst_slack -max

puts [format "REFERENCE %-8s %-6s %-64s %10s %10s  %s" clock run register arrival_ps mean_ps mean_over]
dict for {clock pins} $used {
  set flat_pin [lindex $pins 0]
  set flat_arrival 0.0
  if {[llength $pins] == 1 && $flat_pin ne "-"} {
    set flat_arrival [clock_pin_arrival [register_pin $flat_pin]]
  }
  if {![dict exists $level_reference $clock]} {
    puts [format "REFERENCE %-8s %-6s %-64s %10.2f" $clock flat [join $pins ,] $flat_arrival]
    item reference_${clock}_${tag}_ps none recorded 0
    continue
  }
  set level_pin     [dict get $level_reference $clock pin]
  set level_arrival [dict get $level_reference $clock arrival]
  set level_mean    [dict get $level_reference $clock mean]
  puts [format "REFERENCE %-8s %-6s %-64s %10.2f %10.2f  %s" $clock top $level_pin $level_arrival $level_mean \
    "top's registers"]

  # The mean over every register of the assembly is printed beside it, and
  # is no reference for the budgets
  puts [format "REFERENCE %-8s %-6s %-64s %10.2f %10.2f  %s" $clock flat [join $pins ,] \
    $flat_arrival [mean_clock_arrival $clock] "every register"]

  set same [expr {[llength $pins] == 1 && [string map {\\ {}} $flat_pin] eq [string map {\\ {}} $level_pin]}]
  item reference_register_${clock}_$tag [join $pins ,] $level_pin $same
  set difference [expr {abs($flat_arrival - $level_arrival)}]
  item reference_${clock}_${tag}_ps [format %.2f $difference] <=1.0 [expr {$same && $difference <= 1.0}]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# A slack beyond any period means that no path was timed at all
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
foreach {name value} [list setup_wns $setup_wns hold_wns $hold_wns] {
  if {abs($value) > 1e6} {
    item ${name}_${tag}_ps none >=0 0
  } else {
    item ${name}_${tag}_ps [format %.1f $value] >=0 [expr {$value >= 0.0}]
  }
}
item setup_tns_${tag}_ps [format %.1f $setup_tns] 0 [expr {$setup_tns >= 0.0 && abs($setup_wns) <= 1e6}]

# Slice l2_ channels
# The slices' l2_ budgets count from the top's reference register, which
# the flat run times with no reconvergence credit, so the worst path through
# each direction of those pins is given on its own. The slack items above
# judge them; a direction without a timed path fails here.
if {$mode eq "func"} {
  puts [format "CHANNEL %-6s %-5s %10s  %-60s %s" direction check slack_ps endpoint startpoint]
  foreach direction {input output} {
    set pins [get_pins -quiet -filter "direction == $direction" u_slice*/l2_*]
    foreach {check delay} {setup max hold min} {
      set paths {}
      if {[llength $pins]} {
        set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
      }
      if {![llength $paths] || abs([get_property [lindex $paths 0] slack]) > 1e6} {
        item l2_${direction}_${check}_$tag none "a timed path" 0
        continue
      }
      set path [lindex $paths 0]
      puts [format "CHANNEL %-6s %-5s %10.1f  %-60s %s" $direction $check [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
  }
}

# Ten worst setup paths, in full to the report file and by endpoint here
set ends [lrange [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] 0 9]
if {[llength $ends] == 0} {
  item worst_paths_$tag 0 10 0
} else {
  puts [format "PATH %-4s %10s  %-60s %s" rank slack_ps endpoint startpoint]
  set rank 0
  foreach end $ends {
    incr rank
    puts [format "PATH %-4d %10.1f  %-60s %s" $rank [get_property $end slack] \
      [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
  }
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $::env(FLAT_PATHS)
report_checks -path_delay min -group_path_count 10 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 >> $::env(FLAT_PATHS)

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "flat_sta $tag ($source views): [expr {$items - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
