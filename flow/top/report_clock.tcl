# Rising-edge clock arrival {early late} at a clock pin in one scene, in ps, as
# the timer gives it with derates. A pin off the clock network, or one that the
# clock does not reach, is an error.
proc clock_arrival {pin scene {clock core_clk}} {
  if {![sta::is_clock $pin]} {
    error "report_clock: [get_full_name $pin] is not on a clock network"
  }
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "report_clock: no rising $clock arrival at [get_full_name $pin] in scene $scene: $text"
  }
  return [list $early $late]
}

# Late arrivals at the clock pins of the top's own registers that a clock
# reaches, in one scene. The SRAMs and lanes are macros and are left out.
proc register_arrivals {clock scene} {
  set lates {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} { continue }
    if {[catch {clock_arrival $pin $scene $clock} arrival]} { continue }
    lappend lates [lindex $arrival 1]
  }
  if {[llength $lates] == 0} {
    error "report_clock: no registers on $clock in scene $scene"
  }
  return $lates
}

# Latency that the lane's own tree adds behind its core_clk pin, from the
# max_clock_tree_path arc of the view of this corner. A routed view gives it as
# a table over the pin's slew, which is read at the slew given (ps).
proc lane_internal_latency {view {slew 0}} {
  set file [open $view]
  set library [read $file]
  close $file
  if {![regexp -indices {\n\s*pin\s*\(\s*"?core_clk"?\s*\)} $library found]} {
    error "report_clock: no core_clk pin in $view"
  }
  set text [string range $library [lindex $found 1] end]
  if {[regexp -indices {\n\s*pin\s*\(} $text next]} {
    set text [string range $text 0 [lindex $next 0]]
  }
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{([^\}]*)\}} $text -> template table]} {
    error "report_clock: no max_clock_tree_path arc at core_clk in $view"
  }
  if {![regexp {values\(\s*"([^"]*)"} $table -> values]} {
    error "report_clock: no values in the max_clock_tree_path arc of $view"
  }
  set values [split [string map {" " ""} $values] ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set pattern [format {lu_table_template\(%s\) \{\s*variable_1 : input_net_transition;\s*index_1\(\s*"([^"]*)"} $template]
  if {![regexp $pattern $library -> slews]} {
    error "report_clock: no slew index for $template in $view"
  }
  set slews [split [string map {" " ""} $slews] ,]
  if {[llength $slews] != [llength $values] || [llength $values] < 2} {
    error "report_clock: the max_clock_tree_path table of $view is not one row"
  }
  set last [expr {[llength $slews] - 1}]
  for {set k 0} {$k < $last - 1} {incr k} {
    if {$slew <= [lindex $slews [expr {$k + 1}]]} { break }
  }
  lassign [lrange $slews $k [expr {$k + 1}]] x0 x1
  lassign [lrange $values $k [expr {$k + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / double($x1 - $x0)}]
}

# Insertion at each lane pin, spread among the lane pins, and arrival at the
# top's registers, per corner of the func mode. Hierarchy spread counts each
# lane pin plus the lane's own latency against the top's registers.
proc clock_summary {corners} {
  set lines {}
  foreach corner $corners {
    set view $::env(LANE_LIB_[string toupper $corner])
    set lane_lates {}
    set lane_registers {}
    for {set index 0} {$index < $::LANE_COUNT} {incr index} {
      set pin [get_pins [format $::LANE_INSTANCE_FORMAT $index]/core_clk]
      lassign [clock_arrival $pin $corner] early late
      set lane_latency [lane_internal_latency $view [get_property $pin slew_max_rise]]
      lappend lane_lates $late
      lappend lane_registers [expr {$late + $lane_latency}]
      lappend lines [format "%s_lane_%d_core_clk_insertion_ps %.1f" $corner $index $late]
      lappend lines [format "%s_lane_%d_internal_latency_ps %.1f" $corner $index $lane_latency]
    }
    set lane_min [tcl::mathfunc::min {*}$lane_lates]
    set lane_max [tcl::mathfunc::max {*}$lane_lates]
    lappend lines [format "%s_lane_pin_skew_ps %.1f" $corner [expr {$lane_max - $lane_min}]]
    set all_min [tcl::mathfunc::min {*}$lane_registers]
    set all_max [tcl::mathfunc::max {*}$lane_registers]
    foreach clock {core_clk cfg_clk} {
      set lates [register_arrivals $clock $corner]
      set low [tcl::mathfunc::min {*}$lates]
      set high [tcl::mathfunc::max {*}$lates]
      set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
      lappend lines [format "%s_%s_registers %d" $corner $clock [llength $lates]]
      lappend lines [format "%s_%s_register_insertion_ps %.1f %.1f %.1f" $corner $clock $low $mean $high]
      lappend lines [format "%s_%s_register_skew_ps %.1f" $corner $clock [expr {$high - $low}]]
      set all_min [expr {min($all_min, $low)}]
      set all_max [expr {max($all_max, $high)}]
    }
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $::SRAM_MASTER} {
        lappend srams [lindex [clock_arrival [get_pins [$inst getName]/clk] $corner] 1]
      }
    }
    lappend lines [format "%s_sram_clock_insertion_ps %.1f %.1f" $corner \
      [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
    lappend lines [format "%s_hierarchy_skew_ps %.1f" $corner [expr {$all_max - $all_min}]]
    lappend lines [format "%s_largest_insertion_ps %.1f" $corner $all_max]
  }
  return [join $lines \n]
}
