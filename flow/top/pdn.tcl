set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PLACES
# Straps repeat at the lane pitch, so every lane sees its M7 and M9 pairs at
# the same places. An offset is the centre of the first strap of a pair, and
# M7 needs its straps centred on tracks.
proc nearest_track {layer centre} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set xs [$grid getGridX]
  set first [lindex $xs 0]
  set step [expr {[lindex $xs 1] - $first}]
  return [expr {$first + round(($centre - $first) / double($step)) * $step}]
}
set lane_width_dbu [expr {round($lane_width * $dbu)}]
set lane_pitch_dbu [expr {round($lane_pitch * $dbu)}]

set m7_width [expr {round($PDN_M7_WIDTH * $dbu)}]
set m7_pair [expr {2 * $m7_width + round($PDN_M7_SPACING * $dbu)}]
set m7_centres [list [expr {$lane_width_dbu + ($lane_pitch_dbu - $lane_width_dbu) / 2}]]
for {set k 0} {$k < $PDN_M7_PAIRS_PER_LANE} {incr k} {
  lappend m7_centres [expr {round(($k + 0.5) * $lane_width_dbu / $PDN_M7_PAIRS_PER_LANE)}]
}
set m7_offsets {}
foreach centre $m7_centres {
  set first [nearest_track M7 [expr {$centre - ($m7_pair - $m7_width) / 2}]]
  lappend m7_offsets [expr {double($first) / $dbu}]
}

set m9_width [expr {round($PDN_M9_WIDTH * $dbu)}]
set m9_pair [expr {2 * $m9_width + round($PDN_M9_SPACING * $dbu)}]
set m9_offsets {}
for {set k 0} {$k < $PDN_M9_PAIRS_PER_LANE} {incr k} {
  set centre [expr {round(($k + 0.5) * $lane_pitch_dbu / $PDN_M9_PAIRS_PER_LANE)}]
  lappend m9_offsets [expr {double($centre - ($m9_pair - $m9_width) / 2) / $dbu}]
}

# TOP GRID
# There are no top straps on M5 or M6: rails in the strip and the channels drop
# straight from M7, so nothing of the top grid can land in a lane's layers.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid top -layer M2 -width $PDN_RAIL_WIDTH -followpins
foreach offset $m7_offsets {
  add_pdn_stripe -grid top -layer M7 -width $PDN_M7_WIDTH -spacing $PDN_M7_SPACING \
    -pitch $lane_pitch -offset $offset -extend_to_boundary
}
add_pdn_stripe -grid top -layer M8 -width $PDN_M8_WIDTH -spacing $PDN_M8_SPACING \
  -pitch $PDN_M8_PITCH -offset [expr {($PDN_M8_PITCH - $PDN_M8_WIDTH - $PDN_M8_SPACING) / 2}] \
  -extend_to_boundary
foreach offset $m9_offsets {
  add_pdn_stripe -grid top -layer M9 -width $PDN_M9_WIDTH -spacing $PDN_M9_SPACING \
    -pitch $lane_pitch -offset $offset -extend_to_boundary
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $PDN_M6_M7_CUT_PITCH
add_pdn_connect -grid top -layers {M7 M8}
# The default via arrays between M8 and M9, and between M6 and M7 here and
# below, fail the sign-off checks (GDS wires, V6 cut spacing), so they get a
# cut pitch. In the stack from the M2 rails it sets every cut layer's pitch.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $PDN_M8_M9_CUT_PITCH

# LANES
# The lanes bring their own grid up to their M6 pins, so only the drops from
# the M7 straps are added.
define_pdn_grid -macro -name lane -cells $LANE_MASTER -voltage_domains CORE
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch $PDN_M6_M7_CUT_PITCH

# SRAMS
# The SRAM rails are on M4. M5 and M6 straps over each SRAM carry them up to
# the M7 pairs, and end at its outline.
define_pdn_grid -macro -name sram -cells $SRAM_MASTER -voltage_domains CORE -starts_with POWER \
  -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width $PDN_SRAM_M5_WIDTH -pitch $PDN_SRAM_M5_PITCH \
  -offset [expr {$PDN_SRAM_M5_PITCH / 4}] -snap_to_grid
add_pdn_stripe -grid sram -layer M6 -width $PDN_SRAM_M6_WIDTH -pitch $PDN_SRAM_M6_PITCH \
  -offset [expr {$PDN_SRAM_M6_PITCH / 4}] -snap_to_grid
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $PDN_M6_M7_CUT_PITCH

pdngen

# CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}
