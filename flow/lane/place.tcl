source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] checks.tcl]
set results $::env(RESULTS_DIR)
set reports $results/reports

read_db $results/3_global_place.odb
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement

# DESIGN RULES
repair_design
detailed_placement
estimate_parasitics -placement

# SETUP
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CHECKS
check_endpoints
check_supplies

# REPORTS
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $reports/3_place_setup.rpt
report_checks -path_delay max -group_path_count 5 -path_group core_clk > $reports/3_place_core_clk.rpt
report_worst_slack -max
report_tns
report_design_area
report_cell_usage > $reports/3_place_cells.rpt
if {[info exists ::env(POST_PLACE_TCL)]} { source $::env(POST_PLACE_TCL) }

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog -remove_cells $TAP_CELL_NAME $results/3_place.v
