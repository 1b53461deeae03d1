source [file join [file dirname [info script]] load_design.tcl]

# LIMITS
set spread_limit [required_env CHECK_SPREAD_LIMIT]
set bus_width 64

# LANES
# One entry a placed lane: its name, the data bus and the forwarded clock as
# the design under timing names them.
set lanes [required_env CHECK_CAPTURE_LANES]
if {[llength $lanes] % 3 != 0} {
  error "CHECK_CAPTURE_LANES must hold lane, bus and clock triples"
}

# For one bit, s is the capture clock arrival minus the data arrival at the
# capture register, both counted from the block pins. The data part leaves
# out the input delay, so s is the same whichever edge launched the word.
proc capture_ends {port side} {
  set found {}
  set path_ends [find_timing_paths -from $port -path_delay $side -group_path_count 8 -endpoint_path_count 1]
  if {[llength $path_ends] != 2} {
    error "[get_full_name $port] reaches [llength $path_ends] registers, not a rising- and a falling-edge one"
  }
  foreach path_end $path_ends {
    set path [$path_end path]
    set edge [expr {[[$path_end target_clk_edge] transition] in {^ rise} ? "rise" : "fall"}]
    set data [sta_ps [expr {[$path arrival] - [[$path start_path] arrival]}]]
    set clock [sta_ps [$path_end target_clk_delay]]
    dict set found $edge [list [get_full_name [$path_end pin]] $data $clock [expr {$clock - $data}] \
      [sta_ps [$path_end slack]]]
  }
  return $found
}

set table [open [file rootname $check_report].tsv w]
puts $table [join {lane bit edge endpoint setup_data_ps setup_clock_ps setup_s_ps setup_slack_ps \
  hold_data_ps hold_clock_ps hold_s_ps hold_slack_ps} \t]
set rows {}
set misses {}
foreach {lane bus clock} $lanes {
  if {[get_clocks -quiet $clock] eq ""} {
    error "no clock $clock for $lane"
  }
  set values {setup {} hold {}}
  set slacks {setup {} hold {}}
  set insertion {}
  for {set bit 0} {$bit < $bus_width} {incr bit} {
    set port [get_ports -quiet "$bus\[$bit\]"]
    if {$port eq ""} {
      error "no port $bus\[$bit\] for $lane"
    }
    set setup [capture_ends $port max]
    set hold [capture_ends $port min]
    if {[dict size $setup] != 2} {
      error "$bus\[$bit\] is captured twice at the same clock edge"
    }
    foreach edge [lsort [dict keys $setup]] {
      if {![dict exists $hold $edge]} {
        error "$bus\[$bit\] has no hold check at the $edge edge"
      }
      lassign [dict get $setup $edge] end setup_data setup_clock setup_s setup_slack
      lassign [dict get $hold $edge] hold_end hold_data hold_clock hold_s hold_slack
      if {$end ne $hold_end} {
        error "$bus\[$bit\] is captured at $end in setup and at $hold_end in hold"
      }
      dict lappend values setup $setup_s
      dict lappend values hold $hold_s
      dict lappend slacks setup $setup_slack
      dict lappend slacks hold $hold_slack
      lappend insertion $setup_clock $hold_clock
      puts $table [join [list $lane $bit $edge $end \
        {*}[lmap value [list $setup_data $setup_clock $setup_s $setup_slack $hold_data $hold_clock $hold_s $hold_slack] \
          {format %.2f $value}]] \t]
    }
  }

  # Each view of s (early clock and late data for setup, the reverse for
  # hold) is held to the limit on its own.
  set spread 0
  set ranges {}
  foreach check {setup hold} {
    set check_values [dict get $values $check]
    set low [tcl::mathfunc::min {*}$check_values]
    set high [tcl::mathfunc::max {*}$check_values]
    set spread [expr {max($spread, $high - $low)}]
    lappend ranges [format "%.1f to %.1f" $low $high]
  }
  set setup_worst [tcl::mathfunc::min {*}[dict get $slacks setup]]
  set hold_worst [tcl::mathfunc::min {*}[dict get $slacks hold]]
  set lane_misses {}
  if {$spread > $spread_limit} {
    lappend lane_misses [format "spread %.1f ps" $spread]
  }
  if {$setup_worst <= 0} {
    lappend lane_misses [format "setup slack %.1f ps" $setup_worst]
  }
  if {$hold_worst <= 0} {
    lappend lane_misses [format "hold slack %.1f ps" $hold_worst]
  }
  if {[llength $lane_misses]} {
    lappend misses "$lane [join $lane_misses {, }]"
  }
  lappend rows [format "%-10s %10.1f %16s %16s %8.1f %8.1f %8.1f  %s" $lane \
    [tcl::mathfunc::max {*}$insertion] {*}$ranges $spread $setup_worst $hold_worst \
    [expr {[llength $lane_misses] ? "FAIL" : "PASS"}]]
}
close $table

# REPORT
set report [open $check_report w]
puts $report "ADC capture of $check_top, $check_mode mode, $check_corner corner, stage $check_stage"
if {$estimate_note ne ""} {
  puts $report $estimate_note
}
puts $report "s = capture clock arrival - data arrival at the capture register, from the block pins,"
puts $report "over 64 bits and both edges, in ps. The setup view takes the early clock and the late data, the hold"
puts $report "view the reverse, and each is held to the spread limit of $spread_limit ps. Setup and hold slack must"
puts $report "stay above 0. The clock column is the largest capture clock arrival."
puts $report "Each bit's figures are in [file tail [file rootname $check_report]].tsv."
puts $report ""
puts $report [format "%-10s %10s %16s %16s %8s %8s %8s  %s" lane "clock" "s, setup view" "s, hold view" \
  spread setup hold verdict]
puts $report [join $rows \n]
puts $report ""
close $report

finish_check "$check_top.capture.$check_corner" $misses
