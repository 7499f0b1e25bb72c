# ============================================================================
# pdn.tcl: power grid of the top on M8 and M9
# ============================================================================
# The top routes signals on M2 to M7 and keeps M8 and M9 for supply. Stacked
# vias take the M8 straps down to the partitions' and the sensor's M5 supply
# pins and to the top's own M5 straps over its standard cells.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# The M8 pitch of 10.8 um puts a whole strap of each net across every M5
# supply pin of the sensor, whose pins are 14.9 um long.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6  -spacing 3.8   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6  -spacing 3.8   -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# pdngen's default via arrays above M6 break the deck's cut spacing (V6, and
# M8 to M9), so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions and sensor
# ----------------------------------------------------------------------------
# Their supply pins are M5 straps under the top's M8 straps. The grid over
# them is the top's own, so only the stacked connection is defined here.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {cmc_slice cmc_dir thermal_sensor} -grid_over_boundary
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078
