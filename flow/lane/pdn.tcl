set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Strap offsets are kept in die coordinates, so that the M6 straps keep their place
# against the M6 tracks and the reserved bands whatever the core margin is.
define_pdn_grid -name lane -voltage_domains CORE -starts_with POWER -pins $PDN_PIN_LAYER
add_pdn_stripe -grid lane -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid lane -layer M2 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid lane -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING \
  -pitch $PDN_M5_PITCH -offset [expr {fmod($PDN_M5_OFFSET - $core_x + 10 * $PDN_M5_PITCH, $PDN_M5_PITCH)}]
add_pdn_stripe -grid lane -layer M6 -width $PDN_M6_WIDTH -spacing $PDN_M6_SPACING \
  -pitch $PDN_M6_PITCH -offset [expr {fmod($PDN_M6_OFFSET - $core_y + 10 * $PDN_M6_PITCH, $PDN_M6_PITCH)}]
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS
