source [file join [file dirname [info script]] platform.tcl]
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
file mkdir $results $results/reports

read_verilog $::env(NETLIST)
link_design mlse_lane

# CELL AREA
# Flops are counted at the size of their scan twin, because the swap comes after
# the outline is fixed and adds about a quarter to each flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_.*)$} $name -> edge drive suffix]} {
    set twin [$db findMaster SDF${edge}x${drive}${suffix}]
    if {$twin ne "NULL"} { set master $twin }
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# OUTLINE
proc snap_nearest {value step} {
  return [expr {round($value / $step) * $step}]
}
set core_target [expr {$cell_area / ($CORE_UTILIZATION / 100.0)}]
set core_width_target [expr {sqrt($core_target / $CORE_ASPECT_RATIO)}]
set site [[lindex [$db getLibs] 0] findSite $PLACE_SITE]
set site_height [expr {double([$site getHeight]) / $dbu}]
set die_height [snap_nearest [expr {$CORE_ASPECT_RATIO * $core_width_target + 2 * $CORE_MARGIN_Y}] $PDN_M6_PITCH]
set rows [expr {int(($die_height - 2 * $CORE_MARGIN_Y) / $site_height + 1e-9)}]
set core_height [expr {$rows * $site_height}]
set die_width [snap_nearest [expr {$core_target / $core_height + 2 * $CORE_MARGIN_X}] $LANE_GRID_X]
set core_width [expr {$die_width - 2 * $CORE_MARGIN_X}]

initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN_X $CORE_MARGIN_Y [expr {$die_width - $CORE_MARGIN_X}] [expr {$CORE_MARGIN_Y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# TAPS
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME

# SCAN, GRID, RESERVATION AND PINS
source $flow_dir/scan_swap.tcl
source $flow_dir/pdn.tcl
source $flow_dir/reserve_m6.tcl
source $flow_dir/pins.tcl

# REPORT
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set lines [list \
  [format "die_um %.3f %.3f" $die_width $die_height] \
  [format "core_um %.3f %.3f" $core_width $core_height] \
  [format "aspect %.3f" [expr {$core_height / $core_width}]] \
  [format "cell_area_um2 %.1f" $placed_area] \
  [format "utilization_pct %.2f" [expr {100.0 * $placed_area / ($core_width * $core_height)}]] \
  "rows [llength [$block getRows]]" \
  "instances [llength [$block getInsts]]"]
set report [open $results/reports/2_floorplan.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
