source [file join [file dirname [info script]] platform.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

read_db $results/5_1_grt.odb
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# DETAILED ROUTE
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
set antennas [check_antennas -report_file $reports/5_2_antennas.rpt]

# CHECKS
check_supplies

# The database and DEF are written ahead of the extraction, which drops the
# router's patches.
write_db $results/5_2_route.odb
write_def $results/5_2_route.def

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_2_route.spef
read_spef $results/5_2_route.spef
check_endpoints
set report [open $reports/5_2_route.rpt w]
puts $report [area_summary]
puts $report [timing_summary $scenes]
puts $report [clock_summary $corners {core_clk adc_fclk}]
puts $report [capture_summary $corners adc_data*]
puts $report "antenna_violations $antennas"
puts $report "drc_violations [drc_count $reports/5_2_route_drc.rpt]"
close $report
puts [read [open $reports/5_2_route.rpt]]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -scenes [lindex $corners 0] -format full_clock_expanded > $reports/5_2_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -scenes [lindex $corners end] -format full_clock_expanded > $reports/5_2_route_hold.rpt
