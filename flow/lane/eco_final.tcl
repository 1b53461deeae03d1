source [file join [file dirname [info script]] platform.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
set results $::env(ECO_DIR)
set reports $results/reports
set final $::env(FINAL_DIR)
file mkdir $reports $final

read_def $results/eco.def
set ::clock_tree_built 1
read_modes

# CHECKS
check_placement -verbose
check_supplies
drt::check_drc -output_file $reports/6_final_drc.rpt
set antennas [check_antennas -report_file $reports/6_final_antennas.rpt]

# HAND-OFF
# The chains are 1.1's, since no flop joined or left them.
write_db $results/6_final.odb
write_def $results/6_final.def
file copy -force $results/6_final.def $final/mlse_lane.def
write_verilog -remove_cells [concat $FILL_CELLS $TAP_CELL_NAME] $results/6_final.v
file copy -force $results/6_final.v $final/mlse_lane.v
write_verilog -include_pwr_gnd $final/mlse_lane.pg.v
file copy -force $::env(ECO_CHAINS) $results/scan_chains.tsv
file copy -force $::env(ECO_CHAINS) $final/mlse_lane.chains.tsv

# PARASITICS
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
puts $report "antenna_violations $antennas"
puts $report "drc_violations [drc_count $reports/6_final_drc.rpt]"
close $report
puts [read [open $reports/6_final.rpt]]

# PATHS OF THE CHANGE
set eco_ends [get_pins -of_objects [get_nets {output_hold_next frm_valid_held tap_valid_held}] -filter "direction == input"]
report_checks -to $eco_ends -path_delay max -group_path_count 3 -scenes [lindex $corners 0] -format full_clock_expanded > $reports/6_final_eco_setup.rpt
report_checks -to $eco_ends -path_delay min -group_path_count 3 -scenes [lindex $corners end] -format full_clock_expanded > $reports/6_final_eco_hold.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -scenes [lindex $corners 0] -format full_clock_expanded > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -scenes [lindex $corners end] -format full_clock_expanded > $reports/6_final_hold.rpt
