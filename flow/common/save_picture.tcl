# ============================================================================
# save_picture.tcl: layout picture of one stage's database
# ============================================================================
# The GUI of this OpenROAD build writes no images off screen, so the stage is
# written as DEF and drawn by KLayout.

read_db $::env(RESULTS_DIR)/$::env(PICTURE_SOURCE).odb
set def $::env(OBJECTS_DIR)/$::env(PICTURE_SOURCE)_picture.def
write_def $def

set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set ::env(PICTURE_DEF)  $def
set ::env(PICTURE_LEFS) [join $lefs " "]
exec klayout -zz -r [file join [file dirname [info script]] save_picture.py] >@ stdout 2>@ stderr
file delete $def
