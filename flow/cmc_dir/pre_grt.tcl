# ============================================================================
# pre_grt.tcl: hold repair of the directory at global route
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. common hold_repair.tcl]
