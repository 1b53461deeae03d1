source [file join [file dirname [info script]] platform.tcl]
set flow_dir [file dirname [info script]]
source [file join $flow_dir .. lane checks.tcl]
source $flow_dir/checks.tcl
source $flow_dir/report_clock.tcl
source $flow_dir/report_area.tcl
source $flow_dir/report_timing.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set final $::env(FINAL_DIR)
file mkdir $final

read_db $results/5_3_eco.odb
set ::clock_tree_built 1
read_modes

# CHANNEL KEEP-OUTS
# The tree stage closed the channels around their branch buffers for the
# repairs. No cell is placed after this stage but the fill, which must close the
# channel rows too, so those blockages come off here.
set block [ord::get_db_block]
set lane_top [[[$block findInst [format $LANE_INSTANCE_FORMAT 0]] getBBox] yMax]
set removed 0
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] <= $lane_top} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed < $LANE_COUNT - 1} {
  error "final: $removed channel blockages found for [expr {$LANE_COUNT - 1}] channels"
}
puts "final: $removed channel blockages taken off before the fill"

# FILL
# Filler and decap cells close the rows. They carry only the supply rails, so
# the signal wires stay as routed.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
check_supplies
check_scan_chains $results/scan_chains.tsv
drt::check_drc -output_file $reports/6_final_drc.rpt

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/mlse_top.spef
read_spef $final/mlse_top.spef

# REPORT
set report [open $reports/6_final.rpt w]
puts $report [area_summary]
puts $report [timing_summary $report_groups]
puts $report [clock_summary $corners]
puts $report "drc_violations [drc_count $reports/6_final_drc.rpt]"
close $report
puts [read [open $reports/6_final.rpt]]
report_checks -path_group core_clk -format full_clock_expanded -scenes slow > $reports/6_final_core_clk.rpt
report_checks -path_delay min -format full_clock_expanded -scenes {fast shift_fast} -group_path_count 5 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.rpt

# HAND-OFF
write_db $results/6_final.odb
write_def $results/6_final.def
file copy -force $results/6_final.odb $final/mlse_top.odb
file copy -force $results/6_final.def $final/mlse_top.def
write_verilog -remove_cells [concat $FILL_CELLS $TAP_CELL_NAME] $final/mlse_top.v
write_verilog -include_pwr_gnd $final/mlse_top.pg.v
file copy -force $results/scan_chains.tsv $final/mlse_top.chains.tsv
