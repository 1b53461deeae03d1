source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] checks.tcl]
set flow_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)

read_db $results/2_floorplan.odb
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
if {[info exists ::env(PRE_GLOBAL_PLACE_TCL)]} { source $::env(PRE_GLOBAL_PLACE_TCL) }

# CAPTURE ROW
source $flow_dir/capture_row.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $PLACE_DENSITY -random_seed $PLACE_SEED

# CHECKS
check_endpoints
check_macros
check_supplies

# REPORT
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $results/3_global_place.odb
write_def $results/3_global_place.def
write_verilog -remove_cells $TAP_CELL_NAME $results/3_global_place.v
