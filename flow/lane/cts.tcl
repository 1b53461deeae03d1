source [file join [file dirname [info script]] platform.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

read_db $results/4_1_clock_tree.odb
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# PROPAGATED CLOCKS
# Port budgets count from the mean register clock arrival from here on, so the
# modes are read again.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# SCAN ORDER
source $flow_dir/scan_reorder.tcl
estimate_parasitics -placement
set report [open $reports/4_cts_tree.rpt w]
puts $report [clock_summary $corners {core_clk adc_fclk}]
puts $report [capture_summary $corners adc_data*]
close $report

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
if {[info exists ::env(HOLD_REPAIR_TCL)]} {
  source $::env(HOLD_REPAIR_TCL)
} else {
  repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
}
detailed_placement
check_placement -verbose

# CHECKS
estimate_parasitics -placement
check_endpoints
check_supplies

# REPORTS
set report [open $reports/4_cts.rpt w]
puts $report [area_summary]
puts $report [timing_summary $scenes]
puts $report [clock_summary $corners {core_clk adc_fclk}]
puts $report [capture_summary $corners adc_data*]
close $report
puts [read [open $reports/4_cts.rpt]]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -scenes [lindex $corners 0] -format full_clock_expanded > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -scenes [lindex $corners end] -format full_clock_expanded > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_drv.rpt
if {[info exists ::env(POST_CTS_TCL)]} { source $::env(POST_CTS_TCL) }

write_db $results/4_cts.odb
write_def $results/4_cts.def
