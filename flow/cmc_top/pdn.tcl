# ============================================================================
# pdn.tcl: power grid of the top, M1 to M9
# ============================================================================
# The top routes signals on M2 to M7 and keeps M8 and M9 for supply.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# The partitions' supply pins are 0.12 um M5 straps (3.9 ohm/um), so the
# drop inside a partition depends on how far its current runs along M5 to
# the top's grid. M6 straps every 1.62 um cross them, and M7 and M8 straps
# every 5.4 um carry the M6 current to the M9 straps, which take the supply.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.522 -pitch 1.62 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.576 -spacing 2.124 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.1   -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays above M5 break the deck's cut spacing (V6, and
# M8 to M9), so those connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions and sensor
# ----------------------------------------------------------------------------
# Their supply pins are M5 straps under the top's M6 straps. The grid over
# them is the top's own, so only the connection is defined here.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {cmc_slice cmc_dir thermal_sensor} -grid_over_boundary
add_pdn_connect -grid macros -layers {M5 M6}
