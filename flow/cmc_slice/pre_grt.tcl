# ============================================================================
# pre_grt.tcl: slew margin of the slice's repair at global route
# ============================================================================
# The flow's repair after global routing judges slew on the global routes'
# estimated parasitics, which read low against extraction on the slice's
# long nets. In run 13, net _06698_ (an INVx4 driving 55 pins over 60 um)
# was estimated at 306.5 ps at SS on 5_1_grt and extracted at 371.9 ps on
# the routed slice, 21% more, against the 0.32 ns limit. The repair at
# global route is therefore held 25% under the limit, in this stage only:
# the earlier stages' repairs are unchanged.
set ::env(SLEW_MARGIN) 25

# Hold repair with delay cells (reason in the script)
source [file join [file dirname [file normalize [info script]]] .. common hold_repair.tcl]
