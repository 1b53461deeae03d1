source [file join [file dirname [info script]] platform.tcl]
set flow_dir [file dirname [info script]]
source [file join $flow_dir .. lane checks.tcl]
source $flow_dir/checks.tcl
source $flow_dir/report_clock.tcl
source $flow_dir/report_area.tcl
source $flow_dir/report_timing.tcl
source $flow_dir/balance.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

read_db $results/5_2_route.odb
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GLOBAL_ROUTE_ADJUSTMENT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EXTRACTED TIMING
proc extract {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::results/$name.spef
  read_spef $::results/$name.spef
}
extract 5_3_eco_input
set report [open $reports/5_3_eco_input.rpt w]
puts $report [timing_summary $report_groups]
puts $report [clock_summary $corners]
close $report

# ROUTED NETS
# Each net's pins and their places, so that the nets that an edit touches lose
# their wires and are routed again.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin] [[$iterm getInst] getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc routed_state {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} { dict set nets [$net getName] [net_signature $net] }
  }
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return [list $nets $masters]
}

# Cells that kept their place and size are locked while the new and resized
# ones are legalized around them. Then the nets whose pins changed lose their
# wires and are routed again. Returns the count of those nets.
proc route_changes {state round} {
  lassign $state nets masters
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set name [$net getName]
    if {[dict exists $nets $name] && [dict get $nets $name] eq [net_signature $net]} { continue }
    incr changed
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::reports/5_3_eco_${round}_congestion.rpt
  detailed_route -output_drc $::reports/5_3_eco_${round}_drc.rpt -bottom_routing_layer $::MIN_ROUTING_LAYER \
    -top_routing_layer $::MAX_ROUTING_LAYER -verbose 1
  return $changed
}

# CLOCK BRANCHES
# The branches were balanced on global routes. The extracted trunks differ, so
# they are balanced once more on the routed wires. The new nets at the root
# are a few microns long and are timed without wire until they are routed, so
# this round is routed and extracted before any timing repair.
set port_box [[$block findBTerm core_clk] getBBox]
set root_location [list [expr {double([$port_box xCenter]) / $dbu}] [expr {double([$port_box yMin]) / $dbu - 2.0}]]
set state [routed_state]
global_route -start_incremental
puts "eco: branch arrivals before balancing (ps): [branch_arrivals [lindex $corners 0]]"
lassign [balance_branches [lindex $corners 0] $root_location {}] arrivals added removed
puts "eco: $added delay buffers added, $removed removed, branch arrivals (ps): $arrivals"
lassign [balance_scan_tree [lindex $corners 0] $root_location {}] scan core added
puts "eco: $added delay buffers ahead of the scan H-tree, scan_clk at the lanes' scan_clk pins $scan ps, at their core_clk pins $core ps"
set_dont_touch [get_cells [delay_buffers]]
set clock_nets [route_changes $state clock]
extract 5_3_eco_clock
puts "eco: $clock_nets nets routed again after the balance"

# SETUP AND HOLD
set state [routed_state]
global_route -start_incremental
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
if {[info exists ::env(HOLD_REPAIR_TCL)]} {
  source $::env(HOLD_REPAIR_TCL)
} else {
  repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
}
set changed [route_changes $state timing]
puts "eco: $changed nets routed again after the timing repair"
set antennas [check_antennas -report_file $reports/5_3_eco_antennas.rpt]

# CHECKS
check_top_macros
check_supplies
check_top_endpoints

# REPORT
extract 5_3_eco
set report [open $reports/5_3_eco.rpt w]
puts $report [area_summary]
puts $report [timing_summary $report_groups]
puts $report [clock_summary $corners]
puts $report "eco_delay_buffers_added $added"
puts $report "eco_delay_buffers_removed $removed"
puts $report "eco_nets_routed_again [expr {$clock_nets + $changed}]"
puts $report "antenna_violations $antennas"
puts $report "drc_violations [drc_count $reports/5_3_eco_timing_drc.rpt]"
close $report
puts [read [open $reports/5_3_eco.rpt]]
report_checks -path_group core_clk -format full_clock_expanded -scenes slow > $reports/5_3_eco_core_clk.rpt
report_checks -path_delay min -format full_clock_expanded -scenes {fast shift_fast} -group_path_count 5 > $reports/5_3_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_eco_drv.rpt

write_db $results/5_3_eco.odb
write_def $results/5_3_eco.def
if {[info exists ::env(POST_ECO_TCL)]} {
  source $::env(POST_ECO_TCL)
}
