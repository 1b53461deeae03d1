source [file join [file dirname [info script]] platform.tcl]
set flow_dir [file dirname [info script]]
source [file join $flow_dir .. lane checks.tcl]
source $flow_dir/checks.tcl
source $flow_dir/report_clock.tcl
source $flow_dir/balance.tcl
source $flow_dir/report_area.tcl
source $flow_dir/report_timing.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

read_db $results/4_cts.odb
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GLOBAL_ROUTE_ADJUSTMENT
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# GLOBAL ROUTE
# Overflow stops the run here, before detailed routing.
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# BALANCE ON GLOBAL ROUTES
# This global route differs from the one of the clock-tree stage, so the
# branches are balanced again on it.
global_route -start_incremental
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set port_box [[[ord::get_db_block] findBTerm core_clk] getBBox]
set root_location [list [expr {double([$port_box xCenter]) / $dbu}] [expr {double([$port_box yMin]) / $dbu - 2.0}]]
puts "route: branch arrivals before balancing (ps): [branch_arrivals [lindex $corners 0]]"
lassign [balance_branches [lindex $corners 0] $root_location {estimate_parasitics -global_routing}] arrivals added removed
puts "route: $added delay buffers added, $removed removed, branch arrivals (ps): $arrivals"
lassign [balance_scan_tree [lindex $corners 0] $root_location {estimate_parasitics -global_routing}] scan core added
puts "route: $added delay buffers ahead of the scan H-tree, scan_clk at the lanes' scan_clk pins $scan ps, at their core_clk pins $core ps"
set_dont_touch [get_cells [delay_buffers]]

# SCAN CONTROL NETS
# Both modes hold scan_en and scan_mode by case analysis, so no repair after the
# placement stage sees their wires. The case is lifted for one repair on the
# global routes, with a margin for the routed wires.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports [list scan_mode $SCAN_ENABLE_PORT]]
}
set_mode func
repair_design -slew_margin 15
read_modes

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $GLOBAL_ROUTE_SETUP_MARGIN
if {[info exists ::env(HOLD_REPAIR_TCL)]} {
  source $::env(HOLD_REPAIR_TCL)
} else {
  repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_incremental.rpt
check_placement -verbose

set report [open $reports/5_1_grt.rpt w]
estimate_parasitics -global_routing
puts $report [area_summary]
puts $report [timing_summary $report_groups]
puts $report [clock_summary $corners]
close $report
puts [read [open $reports/5_1_grt.rpt]]
write_db $results/5_1_grt.odb

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
set antennas [check_antennas -report_file $reports/5_2_antennas.rpt]

# CHECKS
check_top_macros
check_supplies
check_top_endpoints

# REPORT
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_2_route.spef
read_spef $results/5_2_route.spef
set report [open $reports/5_2_route.rpt w]
puts $report [area_summary]
puts $report [timing_summary $report_groups]
puts $report [clock_summary $corners]
puts $report "antenna_violations $antennas"
puts $report "drc_violations [drc_count $reports/5_2_route_drc.rpt]"
close $report
puts [read [open $reports/5_2_route.rpt]]
report_checks -path_group core_clk -format full_clock_expanded -scenes slow > $reports/5_2_route_core_clk.rpt
report_checks -path_delay min -format full_clock_expanded -scenes {fast shift_fast} -group_path_count 5 > $reports/5_2_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_route_drv.rpt

write_db $results/5_2_route.odb
write_def $results/5_2_route.def
if {[info exists ::env(POST_ROUTE_TCL)]} {
  source $::env(POST_ROUTE_TCL)
}
