source [file join [file dirname [info script]] platform.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

read_db $results/5_2_route.odb
set ::clock_tree_built 1
read_modes

# POWER OF THE WORKLOAD
if {[info exists ::env(REPAIR_POWER_TCL)]} { source $::env(REPAIR_POWER_TCL) }
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GLOBAL_ROUTE_ADJUSTMENT
set_global_routing_layer_adjustment $GLOBAL_ROUTE_LOW_LAYERS $GLOBAL_ROUTE_LOW_ADJUSTMENT
set block [ord::get_db_block]

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_3_eco_input.spef
read_spef $results/5_3_eco_input.spef
set report [open $reports/5_3_eco_input.rpt w]
puts $report [timing_summary $scenes]
close $report

# NETS AS ROUTED
# Each net's pins and the places of their cells, so that the nets that the edits
# touch lose their wires afterwards and are routed again.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set routed [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set routed [$net getName] [net_signature $net] }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# SETUP AND HOLD ON EXTRACTED WIRES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
if {[info exists ::env(HOLD_REPAIR_TCL)]} {
  source $::env(HOLD_REPAIR_TCL)
} else {
  repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
}

# NEW CELLS ONLY
# Cells that kept their place and size are locked while the new and resized ones
# are legalized around them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF CHANGED NETS
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [net_signature $net]} { continue }
  incr changed
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed nets to route again"
global_route_checked $reports/5_3_eco_congestion.rpt -end_incremental
detailed_route -output_drc $reports/5_3_eco_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
set antennas [check_antennas -report_file $reports/5_3_eco_antennas.rpt]

# CHECKS
check_supplies

write_db $results/5_3_eco.odb
write_def $results/5_3_eco.def

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_3_eco.spef
read_spef $results/5_3_eco.spef
check_endpoints
set report [open $reports/5_3_eco.rpt w]
puts $report [area_summary]
puts $report [timing_summary $scenes]
puts $report [clock_summary $corners {core_clk adc_fclk}]
puts $report [capture_summary $corners adc_data*]
puts $report "eco_nets_routed_again $changed"
puts $report "antenna_violations $antennas"
puts $report "drc_violations [drc_count $reports/5_3_eco_drc.rpt]"
close $report
puts [read [open $reports/5_3_eco.rpt]]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -scenes [lindex $corners 0] -format full_clock_expanded > $reports/5_3_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -scenes [lindex $corners end] -format full_clock_expanded > $reports/5_3_eco_hold.rpt
