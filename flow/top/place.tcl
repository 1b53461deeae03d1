source [file join [file dirname [info script]] platform.tcl]
set flow_dir [file dirname [info script]]
source [file join $flow_dir .. lane checks.tcl]
source $flow_dir/checks.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

read_db $results/2_floorplan.odb
source $flow_dir/scan_swap.tcl
read_modes
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
if {[info exists ::env(PRE_PLACE_TCL)]} {
  source $::env(PRE_PLACE_TCL)
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl

# PORT BUFFERS
# Every other port that switches gets a buffer of its own. buffer_ports passes by
# inputs under case analysis and clock ports, which get theirs one by one and
# are kept from the repairs, since these would take them out again. The ADC
# ports have theirs from the floorplan.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kept_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [string match adc_* [$bterm getName]]} { continue }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare || [$bterm getIoType] ne "INPUT"} { continue }
  set box [$bterm getBBox]
  set base [regsub -all {\[(\d+)\]} [$bterm getName] {_\1}]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $PORT_BUFFER -buffer_name port_buffer_$base \
    -net_name port_$base -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]]
  lappend kept_buffers [get_full_name $buffer]
}
if {[llength $kept_buffers] > 0} {
  set_dont_touch [get_cells $kept_buffers]
}
# cfg_clk_out gets its chain of buffers with the clock tree.
set bare_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] eq "cfg_clk_out"} { continue }
  foreach iterm [$net getITerms] {
    if {![regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} { lappend bare_ports [$bterm getName] }
  }
}
if {[llength $bare_ports] > 0} {
  error "place: ports without a buffer: [lrange $bare_ports 0 9]"
}
puts "place: port buffers added one by one on [llength $kept_buffers] ports and kept"

# SPARE CELLS
# In the strip above the lanes, clear of the SRAMs' halos and the channels.
set core [$block getCoreArea]
set lane_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $LANE_MASTER} { set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}] }
}
set spare_region [list [expr {double([$core xMin]) / $dbu}] [expr {double($lane_top) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
source $flow_dir/../lane/spare_cells.tcl

# SCAN ENABLE TREE
# Both modes hold scan_en by case analysis, and the repair leaves a held net
# unbuffered. The case is lifted for this one repair, so that the net gets its
# buffer tree, and the constraints are read again after it.
estimate_parasitics -placement
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
}
set_mode func
repair_design
read_modes

# DESIGN RULES
detailed_placement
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
puts $report [timing_summary $report_groups]
set enable_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict incr enable_nets [[[$inst findITerm SE] getNet] getName]
  }
}
puts $report "scan_enable_leaf_nets [dict size $enable_nets]"
puts $report "scan_enable_largest_fanout [tcl::mathfunc::max {*}[dict values $enable_nets]]"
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
