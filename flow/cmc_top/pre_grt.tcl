# ============================================================================
# pre_grt.tcl: global-routing layer adjustment of the top
# ============================================================================
# The dense M6 straps over the partitions leave the routes that cross them
# on fewer M6 tracks, and with the stock 25% adjustment global routing kept
# 1,066 M6 overflows (run 9). M6 and M7 have the widest pitch of the signal
# layers, so the detailed router is given their tracks at 10%.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# The flow's repair after global routing judges slew on the global routes'
# estimated parasitics, which read low against extraction on long nets: the
# routed top of run 11 came to its ECO with 126 pins over the 0.32 ns limit,
# and on the slice of run 13 one net was estimated at 306.5 ps and extracted
# at 371.9 ps (21% more). The repair at global route is held 25% under the
# limit, in this stage only, so that the ECO starts with few or no misses.
set ::env(SLEW_MARGIN) 25

# Hold repair with delay cells (reason in the script)
source [file join [file dirname [file normalize [info script]]] .. common hold_repair.tcl]
