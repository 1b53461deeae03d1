source [file join [file dirname [info script]] platform.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
set final $::env(FINAL_DIR)
file mkdir $reports $final

read_db $results/5_3_eco.odb
set ::clock_tree_built 1
read_modes

# FILL
# Fillers carry only the supply rails, so the signal wires stay as routed.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
check_supplies
drt::check_drc -output_file $reports/6_final_drc.rpt

# HAND-OFF
# The database and DEF are written ahead of the extraction, which drops the
# router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
file copy -force $results/6_final.def $final/mlse_lane.def
write_verilog -remove_cells [concat $FILL_CELLS $TAP_CELL_NAME] $results/6_final.v
file copy -force $results/6_final.v $final/mlse_lane.v
write_verilog -include_pwr_gnd $final/mlse_lane.pg.v
file copy -force $results/scan_chains.tsv $final/mlse_lane.chains.tsv

# PARASITICS
# The kit has one set of extraction rules, so every corner reads the same file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/mlse_lane.spef
foreach corner {slow typical fast} {
  file copy -force $final/mlse_lane.spef $results/6_final.$corner.spef
}
read_spef $final/mlse_lane.spef

# REPORTS
set report [open $reports/6_final.rpt w]
puts $report [area_summary]
puts $report [timing_summary $scenes]
puts $report [clock_summary $corners {core_clk adc_fclk}]
puts $report [capture_summary $corners adc_data*]
puts $report "drc_violations [drc_count $reports/6_final_drc.rpt]"
close $report
puts [read [open $reports/6_final.rpt]]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -scenes [lindex $corners 0] -format full_clock_expanded > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -scenes [lindex $corners end] -format full_clock_expanded > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.rpt
