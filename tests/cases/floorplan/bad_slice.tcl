# ============================================================================
# bad_slice.tcl: three faults planted in a placed slice
# ============================================================================
# scripts/check_floorplan.tcl sources this after reading the database and the
# settings, and must fail on every fault listed in bad_slice.expect.

set block [ord::get_db_block]

# West tag SRAM unmirrored, so that its pins face the core edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64" && [$inst getOrient] eq "MY"} {
    set origin [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$origin
    $inst setPlacementStatus FIRM
    break
  }
}

# An L2 request pin moved to the south edge
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name l2_req_valid -layer M5 -pin_size {0.024 0.288} \
  -location [list [expr {double([$die xMax]) / $dbu / 2 + 0.012}] [expr {double([$die yMin]) / $dbu + 0.144}]]

# Signal routing allowed up to M7
dict set settings MAX_ROUTING_LAYER M7
