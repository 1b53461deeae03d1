source [file join [file dirname [info script]] load_design.tcl]

# LIMITS
set spread_limit [required_env CHECK_SPREAD_LIMIT]
set insertion_limit [required_env CHECK_ADC_INSERTION_LIMIT]
set bus_width 64

# LANES
# One entry a placed lane: its instance (or the design, when the lane is timed
# alone), the data bus and the forwarded clock port of the design under timing.
set lanes [required_env CHECK_CAPTURE_LANES]
if {[llength $lanes] % 3 != 0} {
  error "CHECK_CAPTURE_LANES must hold lane, bus and clock triples"
}

# Instance pattern of the buffers between the design's ADC ports and the lanes.
# Without it every port must reach its lane with no cell between.
set port_buffers [expr {[info exists ::env(CHECK_PORT_BUFFERS)] ? [string trim $::env(CHECK_PORT_BUFFERS)] : ""}]

# UNANNOTATED NETS
# Driver pins whose net has no extracted wire or misses some of its loads. The
# wires between the ports and the lanes must have theirs.
set unannotated {}
if {$port_buffers ne ""} {
  set listing [file rootname $check_report].annotation
  sta::redirect_file_begin $listing
  report_parasitic_annotation -report_unannotated
  sta::redirect_file_end
  set source [open $listing]
  set annotation [split [read $source] \n]
  close $source
  file delete $listing
  set sections 0
  foreach line $annotation {
    if {[regexp {^Found \d+ } $line]} {
      incr sections
    } elseif {[regexp {^ (\S+)$} $line -> pin]} {
      dict set unannotated [string map {\\ {}} $pin] 1
    }
  }
  if {$sections != 2} {
    error "cannot read the parasitic annotation report ($sections sections)"
  }
}

# PATH ROUTE
# A path must start at the port, pass exactly one port buffer among the level's
# own cells before it enters the lane, and then stay in the lane. Every wire
# that it takes outside the lane must be extracted. Returns the cells outside
# the lane, in order.
proc port_route {path lane port} {
  set pins [lreverse [$path pins]]
  set start [get_full_name [lindex $pins 0]]
  if {$start ne $port} {
    error "a path to [get_full_name [lindex $pins end]] starts at $start, not at $port"
  }
  set inside_pattern [expr {$lane eq $::check_top ? "*" : "$lane/*"}]
  set cells {}
  set drivers {}
  set inside 0
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[string match $inside_pattern $name] && $name ne $port} {
      set inside 1
      continue
    }
    if {$inside} {
      error "the path from $port leaves $lane at $name"
    }
    if {$name eq $port} continue
    set cell [get_full_name [$pin instance]]
    if {$cell ni $cells} {
      lappend cells $cell
    }
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $name
    }
  }
  if {!$inside} {
    error "the path from $port does not enter $lane"
  }
  if {$::port_buffers eq ""} {
    if {[llength $cells]} {
      error "$port reaches $lane through [join $cells {, }], and no port buffer is expected"
    }
  } elseif {[llength [lsearch -all $cells $::port_buffers]] != 1} {
    error "$port reaches $lane through [expr {[llength $cells] ? [join $cells {, }] : {no cell}}],\
      not through exactly one port buffer ($::port_buffers)"
  }
  foreach driver [linsert $drivers 0 $port] {
    if {[dict exists $::unannotated $driver]} {
      error "the wire that $driver drives towards $lane has no extracted parasitics"
    }
  }
  return $cells
}

# For one bit, s is the capture clock arrival minus the data arrival at the
# capture register, both counted from the ports of the design under timing.
# The data part leaves out the input delay, so s is the same whichever edge
# launched the word.
proc capture_ends {port side lane clock_port} {
  set found {}
  set path_ends [find_timing_paths -from $port -path_delay $side -group_path_count 8 -endpoint_path_count 1]
  if {[llength $path_ends] != 2} {
    error "[get_full_name $port] reaches [llength $path_ends] registers, not a rising- and a falling-edge one"
  }
  foreach path_end $path_ends {
    set path [$path_end path]
    set edge [expr {[[$path_end target_clk_edge] transition] in {^ rise} ? "rise" : "fall"}]
    set data_cells [port_route $path $lane [get_full_name $port]]
    set clock_cells [port_route [$path_end target_clk_path] $lane $clock_port]
    set data [sta_ps [expr {[$path arrival] - [[$path start_path] arrival]}]]
    set clock [sta_ps [$path_end target_clk_delay]]
    dict set found $edge [list [$path_end pin] $data $clock [expr {$clock - $data}] \
      [sta_ps [$path_end slack]] [join $data_cells ,] [join $clock_cells ,]]
  }
  return $found
}

set table [open [file rootname $check_report].tsv w]
puts $table [join {lane bit edge endpoint data_port_cells clock_port_cells setup_data_ps setup_clock_ps setup_s_ps \
  setup_slack_ps hold_data_ps hold_clock_ps hold_s_ps hold_slack_ps} \t]
set rows {}
set routes {}
set misses {}
set worst_ends {}
foreach {lane bus clock} $lanes {
  if {[get_clocks -quiet $clock] eq ""} {
    error "no clock $clock for $lane"
  }
  if {$lane ne $check_top && [get_cells -quiet $lane] eq ""} {
    error "no lane instance $lane in $check_top"
  }
  set values {setup {} hold {}}
  set slacks {setup {} hold {}}
  set insertion {}
  set data_buffers {}
  set clock_buffers {}
  set worst {setup {} hold {}}
  for {set bit 0} {$bit < $bus_width} {incr bit} {
    set port [get_ports -quiet "$bus\[$bit\]"]
    if {$port eq ""} {
      error "no port $bus\[$bit\] for $lane"
    }
    set setup [capture_ends $port max $lane $clock]
    set hold [capture_ends $port min $lane $clock]
    if {[dict size $setup] != 2} {
      error "$bus\[$bit\] is captured twice at the same clock edge"
    }
    foreach edge [lsort [dict keys $setup]] {
      if {![dict exists $hold $edge]} {
        error "$bus\[$bit\] has no hold check at the $edge edge"
      }
      lassign [dict get $setup $edge] end setup_data setup_clock setup_s setup_slack data_cells clock_cells
      lassign [dict get $hold $edge] hold_end hold_data hold_clock hold_s hold_slack hold_data_cells hold_clock_cells
      if {$end ne $hold_end} {
        error "$bus\[$bit\] is captured at [get_full_name $end] in setup and at [get_full_name $hold_end] in hold"
      }
      if {$data_cells ne $hold_data_cells || $clock_cells ne $hold_clock_cells} {
        error "$bus\[$bit\] passes other port cells in setup and in hold"
      }
      dict lappend values setup $setup_s
      dict lappend values hold $hold_s
      dict lappend slacks setup $setup_slack
      dict lappend slacks hold $hold_slack
      lappend insertion $setup_clock $hold_clock
      lappend data_buffers {*}[split $data_cells ,]
      lappend clock_buffers {*}[split $clock_cells ,]
      foreach {check slack} [list setup $setup_slack hold $hold_slack] {
        set current [dict get $worst $check]
        if {$current eq "" || $slack < [lindex $current 0]} {
          dict set worst $check [list $slack $port $end]
        }
      }
      puts $table [join [list $lane $bit $edge [get_full_name $end] [expr {$data_cells eq "" ? "-" : $data_cells}] \
        [expr {$clock_cells eq "" ? "-" : $clock_cells}] \
        {*}[lmap value [list $setup_data $setup_clock $setup_s $setup_slack $hold_data $hold_clock $hold_s $hold_slack] \
          {format %.2f $value}]] \t]
    }
  }
  dict set worst_ends $lane $worst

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
  set clock_insertion [tcl::mathfunc::max {*}$insertion]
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
  if {$clock_insertion > $insertion_limit} {
    lappend lane_misses [format "adc_fclk insertion %.1f ps" $clock_insertion]
  }
  if {[llength $lane_misses]} {
    lappend misses "$lane [join $lane_misses {, }]"
  }
  lappend rows [format "%-10s %8.1f %16s %16s %8.1f %8.1f %8.1f  %s" $lane $clock_insertion {*}$ranges $spread \
    $setup_worst $hold_worst [expr {[llength $lane_misses] ? "FAIL" : "PASS"}]]
  set data_buffers [lsort -unique $data_buffers]
  set clock_buffers [lsort -unique $clock_buffers]
  set data_others [lsearch -all -inline -not $data_buffers $port_buffers]
  set clock_others [lsearch -all -inline -not $clock_buffers $port_buffers]
  lappend routes [format "%-10s %-14s %8d %8d  %-10s %-30s %8d" $lane "$bus\[*\]" \
    [expr {[llength $data_buffers] - [llength $data_others]}] [llength $data_others] $clock \
    [expr {[llength $clock_buffers] ? [lindex [lsearch -all -inline $clock_buffers $port_buffers] 0] : "-"}] \
    [llength $clock_others]]
}
close $table

# PATH REPORTS
# The worst setup and the worst hold path of each lane, in full.
set paths [file rootname $check_report].paths
file delete -force $paths
dict for {lane worst} $worst_ends {
  foreach check {setup hold} {
    lassign [dict get $worst $check] slack port end
    set heading [open $paths a]
    puts $heading "$lane, worst $check: [get_full_name $port] to [get_full_name $end]"
    close $heading
    sta::redirect_file_append_begin $paths
    report_checks -from $port -to $end -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
      -format full_clock_expanded -fields {input_pin net cap slew} -digits 1
    sta::redirect_file_end
  }
}

# REPORT
set origin [expr {$check_blocks eq "" ? "the lane's own pins" : "the ports of $check_top"}]
set report [open $check_report w]
puts $report "ADC capture of $check_top, $check_mode mode, $check_corner corner, stage $check_stage"
if {$estimate_note ne ""} {
  puts $report $estimate_note
}
puts $report "Every figure counts from $origin. The data arrival is taken from the data port, the clock arrival"
puts $report "from the adc_fclk port, so the port cells and the wires of $check_top are inside them."
puts $report "s = capture clock arrival - data arrival at the capture register, over 64 bits and both edges, in ps."
puts $report "The setup view takes the early clock and the late data, the hold view the reverse, and each is held"
puts $report "to the spread limit of $spread_limit ps. Setup and hold slack must stay above 0. The clock column is"
puts $report "the latest capture clock arrival, held to $insertion_limit ps. Each bit is in [file tail [file rootname $check_report]].tsv,"
puts $report "and the worst setup and hold path of each lane in [file tail $paths]."
puts $report ""
puts $report [format "%-10s %8s %16s %16s %8s %8s %8s  %s" lane "clock" "s, setup view" "s, hold view" \
  spread setup hold verdict]
puts $report [join $rows \n]
puts $report ""
if {$port_buffers eq ""} {
  puts $report "Every path of every bit and edge, setup and hold, starts at the port below."
} else {
  puts $report "Every path of every bit and edge, setup and hold, starts at the port below and enters the lane"
  puts $report "after one port buffer (${port_buffers}), through wires with extracted parasitics. The columns count"
  puts $report "the port buffers and the other cells of the level on those paths. Each path's cells are in the .tsv."
}
puts $report [format "%-10s %-14s %8s %8s  %-10s %-30s %8s" lane "data ports" buffers others clock "clock port buffer" \
  others]
puts $report [join $routes \n]
puts $report ""
close $report

finish_check "$check_top.[file rootname [file tail $check_report]]" $misses
