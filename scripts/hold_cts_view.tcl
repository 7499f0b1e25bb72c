# ============================================================================
# hold_cts_view.tcl: endpoint hold slack as the tree stage's repair saw it
# ============================================================================
# Run by ORFS "run" on a level's 4_cts.odb. The clock wires, the SDC read
# against the built tree and the placement parasitics are those of the tree
# stage's repair (post_cts.tcl, cts_repair.tcl), with both flow corners.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

source [file join [file dirname [info script]] hold_endpoints.tcl]
