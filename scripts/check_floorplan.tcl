# ============================================================================
# check_floorplan.tcl: placed level against its floorplan and scan targets
# ============================================================================
# openroad -no_init -exit scripts/check_floorplan.tcl, with CHECK_DB,
# CHECK_SETTINGS, CHECK_CHAINS and CHECK_TARGETS in the environment, and
# optionally CHECK_PATCH, a script that alters the design before the checks.

set failures 0
set passes   0

proc fail {item message} {
  global failures
  puts "FAIL $item: $message"
  incr failures
}

proc pass {item message} {
  global passes
  puts "PASS $item: $message"
  incr passes
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {CHECK_DB CHECK_SETTINGS CHECK_CHAINS CHECK_TARGETS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL inputs: $name is not given or not readable"
    exit 1
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

source $::env(CHECK_TARGETS)

# Settings as ORFS printed them, one "NAME: value" a line
set settings {}
set file [open $::env(CHECK_SETTINGS)]
while {[gets $file line] >= 0} {
  if {[regexp {^([A-Z_]+): ?(.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
close $file

# Chains as scan_stitch.tcl wrote them. A flop line gives the chain's place
# in the file, which differs from its port index where the first chain is
# not 0 (the top's chains start at 20).
set chains {}
set order {}
set file [open $::env(CHECK_CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) scan_in (\S+) scan_out (\S+) length (\d+)} $line -> index in out length]} {
    dict set chains $index [dict create in $in out $out length $length flops {}]
    lappend order $index
  } elseif {[regexp {^(\d+) (\d+) (\S+)$} $line -> place position name]} {
    if {$place >= [llength $order]} {
      puts "FAIL inputs: flop line of chain $place before its header: $line"
      exit 1
    }
    dict with chains [lindex $order $place] {
      lappend flops $name
    }
  } elseif {![regexp {^#} $line] && [string trim $line] ne ""} {
    puts "FAIL inputs: line not understood in $::env(CHECK_CHAINS): $line"
    exit 1
  }
}
close $file

if {[info exists ::env(CHECK_PATCH)] && $::env(CHECK_PATCH) ne ""} {
  source $::env(CHECK_PATCH)
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_height / $core_width}]
if {[dict exists $targets aspect_ratio]} {
  lassign [dict get $targets aspect_ratio] wanted tolerance
  if {abs($ratio - $wanted) <= $tolerance} {
    pass aspect_ratio [format "core %.2f x %.2f um, height:width %.3f" $core_width $core_height $ratio]
  } else {
    fail aspect_ratio [format "height:width %.3f, target %.2f within %.2f" $ratio $wanted $tolerance]
  }
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set figures [format "%.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]
if {[dict exists $targets utilization]} {
  lassign [dict get $targets utilization] lowest highest
  if {$utilization >= $lowest && $utilization <= $highest} {
    pass utilization $figures
  } else {
    fail utilization "$figures, window [format "%.0f to %.0f%%" [expr {100 * $lowest}] [expr {100 * $highest}]]"
  }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_side {port} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
  }
  return unplaced
}

set wrong_sides 0
set signal_ports 0
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} {
    continue
  }
  incr signal_ports
  set name [$port getName]
  set wanted ""
  foreach {pattern side} [dict get $targets pin_sides] {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set actual [pin_side $port]
  if {$wanted eq ""} {
    fail pin_side "$name has no side in the targets"
    incr wrong_sides
  } elseif {$actual ne $wanted} {
    fail pin_side "$name on $actual, target $wanted"
    incr wrong_sides
  }
}
if {!$wrong_sides} {
  pass pin_side "$signal_ports signal pins on their edges"
}

# Top: pin groups in the west or east half of their edge
if {[dict exists $targets pin_halves]} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set half_faults 0
  set half_pins 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    foreach {pattern half} [dict get $targets pin_halves] {
      if {![string match $pattern $name]} {
        continue
      }
      incr half_pins
      foreach pin [$port getBPins] {
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {($half eq "east") != ($x > $middle)} {
          fail pin_half "$name at x [format %.3f [um $x]] um, target the $half half"
          incr half_faults
        }
      }
      break
    }
  }
  if {!$half_pins} {
    fail pin_half "no pin matches the targets' pin halves"
  } elseif {!$half_faults} {
    pass pin_half "$half_pins pins in their halves of the edge"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set expected [dict get $targets macro_count]
if {[llength $macros] == $expected} {
  pass macro_count "[llength $macros] macros"
} else {
  fail macro_count "[llength $macros] macros, target $expected"
}

# The side of a macro that carries its signal pins, after orientation
proc pin_edge {inst} {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  set distances [list \
    west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set edge west
  foreach {side distance} $distances {
    if {$distance < [dict get $distances $edge]} {
      set edge $side
    }
  }
  return $edge
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set dbu [$block getDbUnitsPerMicron]

# Pins face logic: the strip in front of the pin edge, as deep as the
# clearance, holds no other macro and stays inside the core.
if {[dict exists $targets pin_clearance]} {
  set clearance [expr {round([dict get $targets pin_clearance] * $dbu)}]
  set facing_faults 0
  foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    set edge [pin_edge $macro]
    switch $edge {
      west  { set strip [list [expr {$x0 - $clearance}] $y0 $x0 $y1] }
      east  { set strip [list $x1 $y0 [expr {$x1 + $clearance}] $y1] }
      south { set strip [list $x0 [expr {$y0 - $clearance}] $x1 $y0] }
      north { set strip [list $x0 $y1 $x1 [expr {$y1 + $clearance}]] }
    }
    set blocked ""
    if {[lindex $strip 0] < [$core xMin] || [lindex $strip 2] > [$core xMax] ||
        [lindex $strip 1] < [$core yMin] || [lindex $strip 3] > [$core yMax]} {
      set blocked "the core edge"
    }
    foreach other $macros {
      if {$other ne $macro && [overlaps $strip [box_of $other]]} {
        set blocked [$other getName]
      }
    }
    if {$blocked ne ""} {
      fail macro_pins_face_logic "[$macro getName] ([$macro getOrient]) has its pins on the $edge edge, facing $blocked"
      incr facing_faults
    }
  }
  if {!$facing_faults} {
    pass macro_pins_face_logic "every SRAM's pins face at least [dict get $targets pin_clearance] um of logic"
  }
}

# Columns: macros grouped by overlapping or abutting x spans
set columns {}
foreach macro [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] {
  lassign [box_of $macro] x0 y0 x1 y1
  if {[llength $columns] && $x0 <= [lindex $columns end 1]} {
    lset columns end 1 [expr {max([lindex $columns end 1], $x1)}]
    lset columns end 2 [concat [lindex $columns end 2] [list $macro]]
  } else {
    lappend columns [list $x0 $x1 [list $macro]]
  }
}
if {[dict exists $targets macro_columns]} {
  set expected [dict get $targets macro_columns]
  if {[llength $columns] == $expected} {
    pass macro_columns "[llength $columns] columns"
  } else {
    fail macro_columns "[llength $columns] columns, target $expected"
  }
}

# Slice: columns flush with the west and east core edges, tag SRAMs on top
if {[dict exists $targets column_edges]} {
  set edges {}
  foreach column $columns {
    lassign $column x0 x1 members
    if {$x0 == [$core xMin]} {
      lappend edges west
    } elseif {$x1 == [$core xMax]} {
      lappend edges east
    } else {
      lappend edges inside
    }
  }
  if {$edges eq [dict get $targets column_edges]} {
    pass column_edges "columns at $edges"
  } else {
    fail column_edges "columns at $edges, target [dict get $targets column_edges]"
  }
}
if {[dict exists $targets north_master]} {
  set top_faults 0
  foreach column $columns {
    set members [lindex $column 2]
    set highest [lindex [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} $members] 0]
    if {[[$highest getMaster] getName] ne [dict get $targets north_master]} {
      fail column_order "[$highest getName] tops its column, target [dict get $targets north_master]"
      incr top_faults
    }
  }
  if {!$top_faults} {
    pass column_order "[dict get $targets north_master] at the north end of every column"
  }
}

# Directory: no SRAM within the edge distance of the core edge
if {[dict exists $targets edge_distance]} {
  set distance [expr {round([dict get $targets edge_distance] * $dbu)}]
  set edge_faults 0
  foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    if {$x0 - [$core xMin] < $distance || [$core xMax] - $x1 < $distance ||
        $y0 - [$core yMin] < $distance || [$core yMax] - $y1 < $distance} {
      fail macro_edge_distance "[$macro getName] lies within [dict get $targets edge_distance] um of the core edge"
      incr edge_faults
    }
  }
  if {!$edge_faults} {
    pass macro_edge_distance "every SRAM at least [dict get $targets edge_distance] um inside the core"
  }
}

# Top: orientation of each block, by master
if {[dict exists $targets macro_orient]} {
  set orient_faults 0
  foreach macro $macros {
    set master [[$macro getMaster] getName]
    if {![dict exists $targets macro_orient $master]} {
      fail macro_orient "$master has no orientation in the targets"
      incr orient_faults
    } elseif {[$macro getOrient] ne [dict get $targets macro_orient $master]} {
      fail macro_orient "[$macro getName] is [$macro getOrient], target [dict get $targets macro_orient $master]"
      incr orient_faults
    }
  }
  if {!$orient_faults} {
    pass macro_orient "every block in its target orientation"
  }
}

# Top: block centres as fractions of the die, found from the die size
if {[dict exists $targets macro_centre]} {
  dict for {master place} [dict get $targets macro_centre] {
    lassign $place x_fraction y_fraction tolerance
    set wanted_x [expr {[um [$die xMin]] + $x_fraction * [um [$die dx]]}]
    set wanted_y [expr {[um [$die yMin]] + $y_fraction * [um [$die dy]]}]
    set found 0
    foreach macro $macros {
      if {[[$macro getMaster] getName] ne $master} {
        continue
      }
      incr found
      lassign [box_of $macro] x0 y0 x1 y1
      set x [expr {[um [expr {$x0 + $x1}]] / 2.0}]
      set y [expr {[um [expr {$y0 + $y1}]] / 2.0}]
      set figures [format "%s centre at %.3f, %.3f um, target %.3f, %.3f within %.2f um" \
        [$macro getName] $x $y $wanted_x $wanted_y $tolerance]
      if {abs($x - $wanted_x) <= $tolerance && abs($y - $wanted_y) <= $tolerance} {
        pass macro_centre $figures
      } else {
        fail macro_centre $figures
      }
    }
    if {!$found} {
      fail macro_centre "no instance of $master"
    }
  }
}

# Top: cell-free keep-outs around blocks, by master, both as the block's own
# halo and as the placed cells
if {[dict exists $targets keepouts]} {
  dict for {master distance} [dict get $targets keepouts] {
    set margin [expr {round($distance * $dbu)}]
    set found 0
    foreach macro $macros {
      if {[[$macro getMaster] getName] ne $master} {
        continue
      }
      incr found
      set halo [$macro getHalo]
      if {$halo eq "NULL"} {
        fail keepout_halo "[$macro getName] has no halo, target $distance um"
      } elseif {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $margin} {
        fail keepout_halo [format "%s halo %.3f %.3f %.3f %.3f um, target %.1f um" [$macro getName] \
          [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]] $distance]
      } else {
        pass keepout_halo "[$macro getName] halo of at least $distance um"
      }
      lassign [box_of $macro] x0 y0 x1 y1
      set zone [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
      set inside 0
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [overlaps $zone [box_of $inst]]} {
          if {$inside < 5} {
            fail keepout_cells "[$inst getName] lies within $distance um of [$macro getName]"
          }
          incr inside
        }
      }
      if {$inside} {
        fail keepout_cells "$inside cells within $distance um of [$macro getName]"
      } else {
        pass keepout_cells "no cell within $distance um of [$macro getName]"
      }
    }
    if {!$found} {
      fail keepout_halo "no instance of $master"
    }
  }
}

# Keep-outs: no standard cell within the row halo of a macro
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set halo_faults 0
foreach macro $macros {
  lassign [box_of $macro] x0 y0 x1 y1
  set zone [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[overlaps $zone [box_of $inst]]} {
      if {$halo_faults < 5} {
        fail macro_halo "[$inst getName] lies in the halo of [$macro getName]"
      }
      incr halo_faults
    }
  }
}
if {$halo_faults} {
  fail macro_halo "$halo_faults cells in SRAM halos"
} else {
  pass macro_halo "no cell within [dict get $settings MACRO_ROWS_HALO_X] x [dict get $settings MACRO_ROWS_HALO_Y] um of a macro"
}

# ----------------------------------------------------------------------------
# Routing layers and supply pins
# ----------------------------------------------------------------------------
foreach {key wanted} [list MIN_ROUTING_LAYER [dict get $targets min_layer] MAX_ROUTING_LAYER [dict get $targets max_layer]] {
  if {![dict exists $settings $key]} {
    fail [string tolower $key] "the flow settings do not give $key"
  } elseif {[dict get $settings $key] eq $wanted} {
    pass [string tolower $key] "$key [dict get $settings $key]"
  } else {
    fail [string tolower $key] "$key [dict get $settings $key], target $wanted"
  }
}

set top_level [[[[ord::get_db] getTech] findLayer [dict get $targets max_layer]] getRoutingLevel]
set layer_faults 0
foreach port [$block getBTerms] {
  set kind [$port getSigType]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$kind in {POWER GROUND}} {
        if {![dict exists $targets supply_layer]} {
          continue
        }
        if {[$layer getName] ne [dict get $targets supply_layer]} {
          fail supply_pins "[$port getName] has a pin on [$layer getName]"
          incr layer_faults
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        fail pin_layer "[$port getName] has a pin on [$layer getName]"
        incr layer_faults
      }
    }
  }
}
if {[dict exists $targets supply_layer]} {
  foreach supply {VDD VSS} {
    set port [$block findBTerm $supply]
    if {$port eq "NULL" || ![llength [$port getBPins]]} {
      fail supply_pins "$supply has no block pin"
      incr layer_faults
    }
  }
  set supply_text ", supply pins on [dict get $targets supply_layer]"
} else {
  set supply_text ""
}
if {!$layer_faults} {
  pass supply_pins "signal pins up to [dict get $targets max_layer]$supply_text"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set expected [dict get $targets scan_chains]
if {[dict size $chains] == $expected} {
  pass scan_chain_count "[dict size $chains] chains"
} else {
  fail scan_chain_count "[dict size $chains] chains, target $expected"
}

# The driver of a pin's net, looking back through buffers
proc driver_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port [$port getName]]
      }
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list pin "[string map {\\ {}} [$inst getName]]/[[$driver getMTerm] getName]"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [string map {\\ {}} [$inst getName]] $inst
  }
}

set limit [dict get $targets scan_max_length]
set sync_pattern [dict get $targets sync_first_stage]
set listed [dict create]
set chain_faults 0

# The driver of a scan output port, through its output buffer if it has one
proc port_driver {port} {
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return [driver_of [$inst findITerm A]]
      }
      return [list pin "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"]
    }
  }
  return [list none ""]
}

# Each chain is traced in the netlist from scan_out back to scan_in. The
# tree stage reorders the flops within each chain (scan_reorder.tcl) and
# rewrites the file, so the trace is held to the file's flops as a set.
dict for {index chain} $chains {
  set out_port [$block findBTerm [dict get $chain out]]
  if {$out_port eq "NULL"} {
    fail scan_chain_netlist "chain $index: no port [dict get $chain out]"
    incr chain_faults
    continue
  }
  set traced {}
  set seen [dict create]
  set actual [port_driver $out_port]
  while {[lindex $actual 0] eq "pin" && [llength $traced] <= 2 * $limit} {
    set name [string range [lindex $actual 1] 0 [expr {[string last / [lindex $actual 1]] - 1}]]
    if {![dict exists $scan_flops $name] || [dict exists $seen $name]} {
      break
    }
    dict set seen $name 1
    set traced [linsert $traced 0 $name]
    set actual [driver_of [[dict get $scan_flops $name] findITerm SI]]
  }
  if {$actual ne [list port [dict get $chain in]]} {
    fail scan_chain_netlist "chain $index: traced back from [dict get $chain out] through [llength $traced] flops to $actual, expected port [dict get $chain in]"
    incr chain_faults
    continue
  }
  set length [llength $traced]
  if {$length != [dict get $chain length] || $length > $limit || $length == 0} {
    fail scan_chain_length "chain $index has $length flops, the file gives [dict get $chain length], limit $limit"
    incr chain_faults
  }
  if {[lsort $traced] ne [lsort [dict get $chain flops]]} {
    fail scan_chain_netlist "chain $index: the flops traced differ from those that the chain file lists"
    incr chain_faults
  }
  if {[string match $sync_pattern [lindex $traced end]]} {
    fail scan_chain_end "chain $index ends on the synchroniser stage [lindex $traced end]"
    incr chain_faults
  }
  foreach name $traced {
    dict set listed $name $index
  }
}
set unlisted 0
set unshifted 0
dict for {name flop} $scan_flops {
  if {![dict exists $listed $name]} {
    incr unlisted
  }
  if {[driver_of [$flop findITerm SE]] ne {port scan_en}} {
    incr unshifted
  }
}
if {$unlisted} {
  fail scan_chain_coverage "$unlisted scan flops are in no chain"
  incr chain_faults
}
if {$unshifted} {
  fail scan_enable "$unshifted scan flops take SE from elsewhere than scan_en"
  incr chain_faults
}
if {!$chain_faults} {
  pass scan_chains "[dict size $listed] flops in [dict size $chains] chains, none over $limit, none ending on a synchroniser"
}

# Top: the blocks' chains pass through on the top's own scan pins, each
# scan_in[N] reaching one block's scan-in pin and scan_out[N] driven by the
# same block's scan-out pin of that index, through buffers only
proc block_pin_from {port} {
  set net [$port getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    set found {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      } else {
        lappend found "cell [$inst getName]"
      }
    }
    if {[llength $found] || $next eq "NULL"} {
      return $found
    }
    set net $next
  }
  return {}
}

if {[dict exists $targets block_chains]} {
  set count [dict get $targets block_chains]
  set block_faults 0
  set seen {}
  for {set index 0} {$index < $count} {incr index} {
    set in_port  [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      fail block_chains "no port scan_in\[$index\] or scan_out\[$index\]"
      incr block_faults
      continue
    }
    set loads [block_pin_from $in_port]
    set driver {none ""}
    foreach iterm [[$out_port getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          set driver [list pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        } else {
          set driver [driver_of [$inst findITerm A]]
        }
      }
    }
    if {[llength $loads] != 1 || ![regexp {^(\S+)/scan_in\[(\d+)\]$} [lindex $loads 0] -> in_block in_bit]} {
      fail block_chains "scan_in\[$index\] reaches [expr {[llength $loads] ? [join $loads {, }] : {nothing}}]"
      incr block_faults
      continue
    }
    if {[lindex $driver 0] ne "pin" || ![regexp {^(\S+)/scan_out\[(\d+)\]$} [lindex $driver 1] -> out_block out_bit]
        || $out_block ne $in_block || $out_bit ne $in_bit} {
      fail block_chains "scan_out\[$index\] is driven by $driver, expected $in_block/scan_out\[$in_bit\]"
      incr block_faults
      continue
    }
    if {"$in_block $in_bit" in $seen} {
      fail block_chains "$in_block chain $in_bit is reached twice"
      incr block_faults
    }
    lappend seen "$in_block $in_bit"
  }
  if {!$block_faults} {
    pass block_chains "$count block chains from scan_in\[0\] to scan_in\[[expr {$count - 1}]\], each through one block"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "check_floorplan [$block getName]: $passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
