# ============================================================================
# bad_top.tcl: faults planted in a placed top
# ============================================================================
# scripts/check_floorplan.tcl sources this after reading the database and the
# settings, and must fail on every fault listed in bad_top.expect.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc first_of {master} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      return $inst
    }
  }
  error "bad_top: no instance of $master"
}

proc move_block {inst x y orient} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Sensor 3 um east of its place, with a 2 um halo
set sensor [first_of thermal_sensor]
set origin [$sensor getLocation]
move_block $sensor [expr {[lindex $origin 0] + 3 * $dbu}] [lindex $origin 1] R0
odb::dbBox_destroy [$sensor getHalo]
odb::dbBox_create $sensor [expr {2 * $dbu}] [expr {2 * $dbu}] [expr {2 * $dbu}] [expr {2 * $dbu}]

# A register next to the sensor's north edge, inside its 5 um keep-out
set box [$sensor getBBox]
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    $inst setLocation [$box xMin] [expr {[$box yMax] + round(1.08 * $dbu)}]
    break
  }
}

# Slice 0 mirrored about its x axis
set slice [first_of cmc_slice]
move_block $slice {*}[$slice getLocation] MX

# An L2 pin moved to the south edge, and a front-end pin to the west half
place_pin -pin_name l2_0_req_valid -layer M5 -pin_size {0.024 0.288} \
  -location [list [expr {double([$die xMax]) / $dbu / 2 - 20.004}] [expr {double([$die yMin]) / $dbu + 0.144}]]
place_pin -pin_name fe_cmd_valid -layer M5 -pin_size {0.024 0.288} \
  -location [list [expr {double([$die xMax]) / $dbu / 4 + 0.012}] [expr {double([$die yMin]) / $dbu + 0.144}]]

# Chain 5 broken at the top: scan_out[5] moved to chain 4's net
set port [$block findBTerm {scan_out[5]}]
$port disconnect
$port connect [[$block findBTerm {scan_out[4]}] getNet]

# Signal routing allowed up to M8
dict set settings MAX_ROUTING_LAYER M8

# One flop of chain 21 left out: the next flop's scan input moved to its net
set flops [dict get $chains 21 flops]
set skipped [lindex $flops 99]
set next    [lindex $flops 100]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name eq $skipped} {
    set skipped_inst $inst
  } elseif {$name eq $next} {
    set next_inst $inst
  }
}
set scan_input [$next_inst findITerm SI]
$scan_input disconnect
$scan_input connect [[$skipped_inst findITerm SI] getNet]
