# ============================================================================
# layer_rc.tcl: resistance of the supply layers M8 and M9
# ============================================================================
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report. The values are the extraction rules' own.

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cells that the tree stage left with no signal connection
source [file join [file dirname [file normalize [info script]]] floating_loads.tcl]
