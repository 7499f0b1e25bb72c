# ============================================================================
# report_ir_sensor.tcl: static IR drop at the thermal sensor's supply pins
# ============================================================================
# Run through the flow's "run" target. With a partition's settings it writes
# that partition's power at SS to IR_OUT/NAME.power. With the top's settings
# it solves both supply nets of IR_DB, fed on the M9 straps, and reports the
# drop at the sensor's VDD and VSS pins. IR_PATCH optionally names a script
# sourced before the grid is solved.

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

foreach name {IR_DB IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop inputs missing $name
  }
}
if {![file readable $::env(IR_DB)]} {
  stop database missing $::env(IR_DB)
}
set level  $::env(DESIGN_NAME)
set output $::env(IR_OUT)
set stage  [file rootname [file tail $::env(IR_DB)]]
file mkdir $output

# SS supply in V, and the specification's SRAM and sensor powers in mW, which
# replace the SRAM views' own
set supply 0.63
set sram_mw {fakeram_256x64 2.0 fakeram7_128x64 1.2 fakeram7_256x32 1.2}
set sensor_mw 0.5

# ----------------------------------------------------------------------------
# Design at SS
# ----------------------------------------------------------------------------
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IR_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 resistance, which the platform leaves at zero. The top's own
# settings are read for every level, since a partition's final-report hook
# may do other work.
source [file join [file dirname [info script]] .. flow cmc_top layer_rc.tcl]

set spef [file join [file dirname $::env(IR_DB)] $stage.spef]
if {[file readable $spef]} {
  read_spef $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) slow
if {[regexp {^[4-6]_} $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(LEVEL_SDC_FILE)
if {[regexp {^[4-6]_} $stage]} {
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Partition power
# ----------------------------------------------------------------------------
# The top sees a partition only through its abstract, which has no power, so
# each partition's own power is written here for the top's run.
if {$level ne "cmc_top"} {
  with_output_to_variable text {
    report_power
  }
  set total ""
  set macro ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage sum]} {
      set total $sum
    }
    if {[regexp {^\s*Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage sum]} {
      set macro $sum
    }
  }
  if {$total eq "" || $macro eq ""} {
    stop power_$level unreadable report_power
  }
  set sram 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $sram_mw $master]} {
      set sram [expr {$sram + [dict get $sram_mw $master]}]
    }
  }
  set logic [expr {1e3 * ($total - $macro)}]
  set power [expr {$logic + $sram}]
  set file [open [file join $output $level.power] w]
  puts $file [format "%s %.4f %.4f %.4f %s %s" $level $power $logic $sram $stage $parasitics]
  close $file
  puts [format "report_ir_sensor: %s %.2f mW (logic %.2f without activity data, SRAMs %.2f) from %s, %s parasitics" \
    $level $power $logic $sram $stage $parasitics]
  exit 0
}

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
set sensors {}
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "thermal_sensor"} {
    lappend sensors $inst
  } elseif {$master in {cmc_slice cmc_dir}} {
    lappend partitions $inst
  }
}
if {[llength $sensors] != 1} {
  stop sensors [llength $sensors] 1
}
set sensor [lindex $sensors 0]

set partition_mw {}
foreach name {cmc_slice cmc_dir} {
  set file [file join $output $name.power]
  if {![file readable $file]} {
    stop power_$name missing $file
  }
  set handle [open $file]
  lassign [gets $handle] found power
  close $handle
  if {$found ne $name || ![string is double -strict $power] || $power <= 0} {
    stop power_$name unreadable $file
  }
  dict set partition_mw $name $power
}

if {[info exists ::env(IR_PATCH)] && $::env(IR_PATCH) ne ""} {
  source $::env(IR_PATCH)
}

# The solver adds a power given by set_pdnsim_inst_power to the power that
# the timer finds for the instance from its view, so each load is given only
# the difference. A view that already draws more keeps its own figure.
proc set_instance_power {inst milliwatts} {
  with_output_to_variable text [list report_power -instances [get_cells [$inst getName]]]
  set found ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s*$} $line -> total name] && $name eq [$inst getName]} {
      set found $total
    }
  }
  if {![string is double -strict $found]} {
    stop power_[$inst getName] unreadable report_power
  }
  set extra [expr {max(0.0, $milliwatts * 1e-3 - $found)}]
  set_pdnsim_inst_power -inst [$inst getName] -power $extra
  return [format "%s %.3f mW" [$inst getName] [expr {1e3 * ($found + $extra)}]]
}

set loads [list [set_instance_power $sensor $sensor_mw]]
foreach inst $partitions {
  lappend loads [set_instance_power $inst [dict get $partition_mw [[$inst getMaster] getName]]]
}
puts "report_ir_sensor: $stage, $parasitics parasitics, [join $loads {, }]"
if {$stage ne "6_final"} {
  puts "NOTE the top is not routed, so signal wiring and fill are missing and the figures are estimates"
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# The chip's bumps stand on a 50 um grid for each net. Every grid point
# feeds the nearest point of its net's M9 straps.
set pitch 50.0
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc feed_points {net voltage pitch} {
  global dbu die
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if {[llength $straps] == 0} {
    return {}
  }
  set points {}
  for {set x [expr {[$die xMin] + $pitch * $dbu / 2}]} {$x < [$die xMax]} {set x [expr {$x + $pitch * $dbu}]} {
    for {set y [expr {[$die yMin] + $pitch * $dbu / 2}]} {$y < [$die yMax]} {set y [expr {$y + $pitch * $dbu}]} {
      set best ""
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1)}]
        set py [expr {min(max($y, $y0), $y1)}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $px $py [expr {min($x1 - $x0, $y1 - $y0)}]]
        }
      }
      lassign $best distance px py width
      lappend points [format "%.4f,%.4f,%.4f,%.4f" \
        [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] [expr {$width / double($dbu)}] $voltage]
    }
  }
  return [lsort -unique $points]
}

# ----------------------------------------------------------------------------
# Drop at the sensor's pins
# ----------------------------------------------------------------------------
set limit 2.0
foreach {name voltage} [list VDD $supply VSS 0.0] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stop ir_sensor_$name no_net $name
  }
  set points [feed_points $net $voltage $pitch]
  if {[llength $points] == 0} {
    item ir_sensor_${name}_pct no_M9_straps <=$limit 0
    continue
  }
  set sources [file join $output $name.vsrc]
  set handle [open $sources w]
  puts $handle [join $points "\n"]
  close $handle

  set voltages [file join $output $name.voltage.csv]
  file delete -force $voltages
  analyze_power_grid -net $name -vsrc $sources -voltage_file $voltages \
    -error_file [file join $output $name.errors]

  set worst ""
  if {[file readable $voltages]} {
    set handle [open $voltages]
    gets $handle
    while {[gets $handle line] >= 0} {
      lassign [split $line ,] instance terminal layer x y node
      if {$instance eq [$sensor getName] && $terminal eq $name} {
        set drop [expr {$name eq "VDD" ? $supply - $node : $node}]
        if {$worst eq "" || $drop > $worst} {
          set worst $drop
        }
      }
    }
    close $handle
  }
  if {$worst eq ""} {
    item ir_sensor_${name}_pct no_pin_voltage <=$limit 0
    continue
  }
  set percent [expr {100.0 * $worst / $supply}]
  puts [format "report_ir_sensor: %s fed at %d points, sensor pin drop %.2f mV" \
    $name [llength $points] [expr {1e3 * $worst}]]
  item ir_sensor_${name}_pct [format %.3f $percent] <=$limit [expr {$percent <= $limit}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "report_ir_sensor cmc_top: [expr {$items - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
