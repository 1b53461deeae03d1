source [file join [file dirname [info script]] load_design.tcl]

# SLACK
# One row a check type: worst slack, total negative slack and the number of
# endpoints that miss, in ps.
set rows {}
set misses {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1e20} {
    error "no $check check was timed in $check_top"
  }
  set worst [sta_ps $worst]
  set total [sta_ps [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  lappend rows [format "%-6s %10.2f %12.2f %10d" $check $worst $total $failing]
  if {$worst < 0} {
    lappend misses [format "%s WNS %.2f ps, TNS %.2f ps over %d endpoints" $check $worst $total $failing]
  }
}

# REPORT
set report [open $check_report w]
puts $report "Flat timing of $check_top, $check_mode mode, $check_corner corner, stage $check_stage"
if {$estimate_note ne ""} {
  puts $report $estimate_note
}
puts $report "Blocks read with their own SPEF: [expr {$check_blocks eq "" ? "none" : $check_blocks}]"
dict for {note pins} $block_notes {
  puts $report "Block setting over a clock: $note, at [llength $pins] pins such as [lindex $pins 0]"
}
puts $report ""
puts $report [format "%-6s %10s %12s %10s" check "WNS (ps)" "TNS (ps)" failing]
puts $report [join $rows \n]
puts $report ""
close $report

# Worst path of every group and the twenty worst endpoints, for the record.
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 1 -format end >> $check_report
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -fields {slew cap} \
    -digits 2 >> $check_report
}

set key "$check_top.flat_timing.$check_mode.$check_corner"
finish_check $key $misses
