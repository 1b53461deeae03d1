source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] checks.tcl]
set results $::env(RESULTS_DIR)
set reports $results/reports

read_db $results/3_global_place.odb
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# PORT BUFFERS
# Every port that switches gets a buffer of its own. The ADC bits then reach both
# capture flops through one buffer each, and outputs that the logic also reads
# back are kept apart from their pins. The clock inputs and a few others, which
# buffer_ports passes by, get theirs one by one.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kept_ports $PORT_BUFFERS_KEPT
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} { continue }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} { continue }
  set box [$bterm getBBox]
  insert_buffer -net [$net getName] -buffer_cell $PORT_BUFFER -buffer_name port_buffer -net_name port_[$bterm getName] \
    -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  lappend kept_ports [$bterm getName]
}

# The buffers added one by one, and those of the reset ports, whose paths only a
# set_max_delay bounds, are kept, because the repairs would take them out again.
# The others stay free to be sized.
set kept_buffers {}
foreach port $kept_ports {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} { lappend kept_buffers [[$iterm getInst] getName] }
  }
}
if {[llength $kept_buffers] != [llength $kept_ports]} {
  error "place: [llength $kept_buffers] buffers found for the ports $kept_ports"
}
set_dont_touch [get_cells $kept_buffers]
puts "place: port buffers kept on $kept_ports"

# SPARE CELLS
# Above the capture rows, over the rest of the core.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_region [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin] + $CAPTURE_ROWS * $row_height) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
source [file join [file dirname [info script]] spare_cells.tcl]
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
