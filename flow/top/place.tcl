source [file join [file dirname [info script]] platform.tcl]
set flow_dir [file dirname [info script]]
source [file join $flow_dir .. lane checks.tcl]
source $flow_dir/checks.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports

read_db $results/2_floorplan.odb
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

# DESIGN RULES
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# SETUP
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
check_top_macros
check_supplies
check_top_endpoints

# REPORT
source $flow_dir/report_area.tcl
source $flow_dir/report_timing.tcl
estimate_parasitics -placement
set report [open $reports/3_place.rpt w]
puts $report [area_summary]
puts $report [timing_summary {core_clk cfg_clk}]
close $report
puts [read [open $reports/3_place.rpt]]
report_checks -path_group core_clk -format full_clock_expanded > $reports/3_place_core_clk.rpt
report_checks -path_group cfg_clk -format full_clock_expanded > $reports/3_place_cfg_clk.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt

write_db $results/3_place.odb
write_def $results/3_place.def
if {[info exists ::env(POST_PLACE_TCL)]} {
  source $::env(POST_PLACE_TCL)
}
