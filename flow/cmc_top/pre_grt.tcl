# ============================================================================
# pre_grt.tcl: global-routing layer adjustment of the top
# ============================================================================
# The dense M6 straps over the partitions leave the routes that cross them
# on fewer M6 tracks, and with the stock 25% adjustment global routing kept
# 1,066 M6 overflows (run 9). M6 and M7 have the widest pitch of the signal
# layers, so the detailed router is given their tracks at 10%.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
