# ============================================================================
# pins.tcl: pin rows of the directory partition
# ============================================================================
# Each link group is ordered so that the top's wires to its slice, which
# leave the slice's south edge down link first, never cross.

source [file join [file dirname [info script]] .. common edge_pins.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr {double([[$block getDieArea] dx]) / $dbu}]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]
set middle [expr {$width / 2.0}]

# Slices 1 and 2 sit above the north edge
place_edge_row north M5 [ports_in_order {s1_down_flit* s1_down_credit* s1_up_flit* s1_up_credit*}] 4.0 [expr {$middle - 2.0}]
place_edge_row north M5 [ports_in_order {s2_down_flit* s2_down_credit* s2_up_flit* s2_up_credit*}] [expr {$middle + 2.0}] [expr {$width - 4.0}]

# Slice 0 comes in from the west and slice 3 from the east, rows south to
# north. They start above the SRAM row, whose edge lanes serve the SRAMs' pins.
place_edge_row west M4 [ports_in_order {s0_down_flit* s0_down_credit* s0_up_flit* s0_up_credit*}] 54.0 [expr {$height - 4.0}]
place_edge_row east M4 [lreverse [ports_in_order {s3_down_flit* s3_down_credit* s3_up_flit* s3_up_credit*}]] 54.0 [expr {$height - 4.0}]

# Command and done queues to the south, east of the clock, reset and scan pins
place_edge_row south M5 [ports_in_order {scan_in* scan_en clk rst_n scan_out*}] [expr {$middle - 10.0}] [expr {$middle + 2.0}]
place_edge_row south M5 [ports_in_order {cmd_valid cmd_ready cmd_data* done_valid done_ready done_tag*}] [expr {$middle + 2.0}] [expr {$width - 4.0}]

check_all_pins_placed
