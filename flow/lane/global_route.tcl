source [file join [file dirname [info script]] platform.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

read_db $results/4_cts.odb
set ::clock_tree_built 1
read_modes

# POWER OF THE WORKLOAD
if {[info exists ::env(REPAIR_POWER_TCL)]} { source $::env(REPAIR_POWER_TCL) }
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GLOBAL_ROUTE_ADJUSTMENT
set_global_routing_layer_adjustment $GLOBAL_ROUTE_LOW_LAYERS $GLOBAL_ROUTE_LOW_ADJUSTMENT

# GLOBAL ROUTE
# Overflow stops the run here, before detailed routing.
global_route_checked $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
set report [open $reports/5_1_grt_before_repair.rpt w]
puts $report [timing_summary $scenes]
close $report

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
if {[info exists ::env(HOLD_REPAIR_TCL)]} {
  source $::env(HOLD_REPAIR_TCL)
} else {
  repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
}
# Cells on paths with slack to spare are made smaller, keeping a margin for
# the detailed routes.
repair_timing -recover_power 100 -setup_margin $POWER_RECOVERY_MARGIN
detailed_placement
global_route -end_incremental

# The incremental route has three passes to clear what the repairs crowded, and
# left one edge over in some runs, so the design is routed again in full.
global_route_checked $reports/5_1_congestion_repaired.rpt
check_placement -verbose

# CHECKS
estimate_parasitics -global_routing
check_endpoints
check_supplies

# REPORTS
set report [open $reports/5_1_grt.rpt w]
puts $report [area_summary]
puts $report [timing_summary $scenes]
puts $report [clock_summary $corners {core_clk adc_fclk}]
puts $report [capture_summary $corners adc_data*]
close $report
puts [read [open $reports/5_1_grt.rpt]]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -scenes [lindex $corners 0] -format full_clock_expanded > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -scenes [lindex $corners end] -format full_clock_expanded > $reports/5_1_grt_hold.rpt

write_db $results/5_1_grt.odb
