source [file join [file dirname [info script]] platform.tcl]
set flow_dir [file dirname [info script]]
source [file join $flow_dir .. lane checks.tcl]
source $flow_dir/checks.tcl
set results $::env(RESULTS_DIR)
file mkdir $results $results/reports

read_verilog $::env(NETLIST)
link_design mlse_top
read_constraints $::env(SDC_FILE)

# MACRO SIZES
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {kind name} [list lane $LANE_MASTER sram $SRAM_MASTER] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no LEF for $name"
  }
  set ${kind}_width [expr {double([$master getWidth]) / $dbu}]
  set ${kind}_height [expr {double([$master getHeight]) / $dbu}]
}

# OUTLINE
# The lanes stand in a row at one pitch on the lane grid, so that every lane
# sees the same tracks and straps, above a band along the south edge that holds
# the ADC port buffers. The strip above them is one SRAM high with its gaps,
# rounded up to whole rows.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
set site [[lindex [$db getLibs] 0] findSite $PLACE_SITE]
set row_height [expr {double([$site getHeight]) / $dbu}]
set m4_pitch [expr {double([[[$db getTech] findLayer M4] getPitchY]) / $dbu}]

set lane_pitch [snap_up [expr {$lane_width + $CHANNEL_MIN}] $LANE_GRID_X]
set channel_width [expr {$lane_pitch - $lane_width}]
if {$channel_width > $CHANNEL_MAX + 1e-6} {
  error [format "floorplan: a %.3f um channel is over the %.1f um limit" $channel_width $CHANNEL_MAX]
}
set die_width [expr {($LANE_COUNT - 1) * $lane_pitch + $lane_width}]
set lane_y $ADC_BUFFER_BAND
foreach layer {M2 M4 M6} {
  set pitch [[[$db getTech] findLayer $layer] getPitchY]
  if {round($lane_y * $dbu) % $pitch != 0} {
    error "floorplan: the band of $lane_y um is not a whole number of $layer pitches"
  }
}
set sram_y [snap_up [expr {$lane_y + $lane_height + $SRAM_GAP_SOUTH}] $m4_pitch]
set die_height [snap_up [expr {$sram_y + $sram_height + $SRAM_GAP_NORTH}] $row_height]
set strip_height [expr {$die_height - $lane_y - $lane_height}]

# The rows keep clear of the south edge, so that the rails at the core edge stay
# inside the die, and of the north pins, which otherwise take the place of the
# drops from M7 into the top row's rails.
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $CORE_MARGIN_SOUTH $die_width [expr {$die_height - $CORE_MARGIN_NORTH}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# MACROS AND PINS
source $flow_dir/lanes.tcl
source $flow_dir/srams.tcl
source $flow_dir/pins.tcl

# TAPS
# Rows in the channels are a few microns long. A minimum row width of 0 keeps
# them and their end caps, which are the taps of the branch buffers.
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $ROW_HALO_X -halo_width_y $ROW_HALO_Y -row_min_width 0
source $flow_dir/port_buffers.tcl

# GRID AND BLOCKAGES
source $flow_dir/pdn.tcl
source $flow_dir/blockages.tcl
check_top_macros
check_supplies

# REPORT
source $flow_dir/report_area.tcl
set report [open $results/reports/2_floorplan.rpt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "lane_um %.3f %.3f" $lane_width $lane_height]
puts $report [format "lane_y_um %.3f" $lane_y]
puts $report [format "lane_pitch_um %.3f" $lane_pitch]
puts $report [format "channel_um %.3f" $channel_width]
puts $report [format "strip_height_um %.3f" $strip_height]
puts $report [format "sram_y_um %.3f" $sram_y]
puts $report [area_summary]

# Where the top's M7 straps drop onto lane 0, from its west edge (the same on
# every lane), and where each lane takes core_clk.
set lane_box [[$block findInst [format $LANE_INSTANCE_FORMAT 0]] getBBox]
foreach net {VDD VSS} {
  set xs {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box getDY] < [$lane_box dy]} { continue }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$centre > [$lane_box xMin] && $centre < [$lane_box xMax]} {
        lappend xs [format %.3f [expr {double($centre - [$lane_box xMin]) / $dbu}]]
      }
    }
  }
  puts $report "m7_[string tolower $net]_x_in_lane_um [lsort -real $xs]"
}
for {set index 0} {$index < $LANE_COUNT} {incr index} {
  set box [[[$block findInst [format $LANE_INSTANCE_FORMAT $index]] findITerm core_clk] getBBox]
  puts $report [format "core_clk_pin_lane_%d_um %.3f %.3f" $index \
    [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
close $report
puts [read [open $results/reports/2_floorplan.rpt]]

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
