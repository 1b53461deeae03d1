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

# POWER OF THE WORKLOAD
if {[info exists ::env(REPAIR_POWER_TCL)]} { source $::env(REPAIR_POWER_TCL) }
estimate_parasitics -placement

# SCAN ORDER
source $flow_dir/scan_reorder.tcl
estimate_parasitics -placement
set report [open $reports/4_cts_tree.rpt w]
puts $report [clock_summary $corners {core_clk adc_fclk}]
puts $report [capture_summary $corners adc_data*]
close $report

# LATE CLOCK AT THE TABLE PORT
# The input budgets count from the mean register arrival, so a register that
# the tree clocks early loses that much of its budget. The table write decode
# from tbl_wr_level ends at registers about 45 ps early at the slow corner.
# Each register whose worst path from an input port has less than
# USEFUL_SKEW_SLACK, and whose own paths out have USEFUL_SKEW_ROOM to spare,
# takes its clock through one more buffer on its leaf net.
set late_pins [dict create]
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $USEFUL_SKEW_SLACK -scenes [lindex $corners 0]] {
  set inst [sta::sta_to_db_inst [[$path_end pin] instance]]
  if {![[$inst getMaster] isSequential]} { continue }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} { continue }
  set room [expr {2 * $USEFUL_SKEW_ROOM}]
  foreach out_end [find_timing_paths -from [get_pins [$inst getName]/CLK] -path_delay max -group_path_count 1 \
      -endpoint_path_count 1 -scenes [lindex $corners 0]] {
    set room [sta::time_sta_ui [$out_end slack]]
  }
  if {$room >= $USEFUL_SKEW_ROOM} {
    dict lappend late_pins [[$clock_iterm getNet] getName] [$inst getName]/CLK
  }
}
set late_count 0
dict for {net pins} $late_pins {
  insert_buffer -load_pins $pins -buffer_cell $USEFUL_SKEW_BUFFER -buffer_name clk_late_$late_count \
    -net_name clk_late_${late_count}_net
  incr late_count
}
puts "cts: [llength [concat {*}[dict values $late_pins]]] registers on [dict size $late_pins] leaf nets clocked later"
detailed_placement
estimate_parasitics -placement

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
