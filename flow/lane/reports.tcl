proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Setup WNS and TNS and the worst hold slack in each scene, in ps.
proc timing_summary {scenes} {
  set lines {}
  foreach scene $scenes {
    lappend lines [format "%s_setup_wns_ps %.1f" $scene [worst_slack -max -scene $scene]]
    lappend lines [format "%s_setup_tns_ps %.1f" $scene [total_negative_slack -max -scene $scene]]
    lappend lines [format "%s_hold_wns_ps %.1f" $scene [worst_slack -min -scene $scene]]
  }
  return [join $lines \n]
}

# Cell count without taps and fillers, and the area of the cells with the taps.
proc area_summary {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} { continue }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![regexp {^TAPCELL} [$master getName]]} { incr cells }
  }
  return [format "cells %d\narea_um2 %.1f" $cells $area]
}

# Clock arrival {early late} in ps at a register clock pin in one scene, for the pin
# transition that fires the register, counted from the clock edge that causes it.
proc clock_arrival {pin scene clock} {
  set master [get_property [get_property $pin instance] ref_name]
  set active [expr {[regexp {^(SDFL|DFFL)} $master] ? "fall" : "rise"}]
  set clock_object [sta::find_clock $clock]
  set times {max {} min {}}
  foreach side {max min} {
    set paths [[lindex [$pin vertices] 0] path_iterator $active $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_scene path_clock mark]} { continue }
      if {$path_scene ne $scene || $path_clock ne $clock} { continue }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      dict lappend times $side [ps [expr {[$path arrival] - [$clock_object time $edge]}]]
    }
    $paths finish
  }
  if {[llength [dict get $times max]] == 0 || [llength [dict get $times min]] == 0} {
    error "reports: no propagated $clock arrival at [get_full_name $pin] in scene $scene"
  }
  return [list [tcl::mathfunc::min {*}[dict get $times min]] [tcl::mathfunc::max {*}[dict get $times max]]]
}

# Late insertion at the registers of each clock: count, least, mean and most, and
# their spread as skew.
proc clock_summary {scenes clocks} {
  set lines {}
  foreach scene $scenes {
    foreach clock $clocks {
      set lates {}
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} { continue }
        lappend lates [lindex [clock_arrival $pin $scene $clock] 1]
      }
      if {[llength $lates] == 0} {
        error "reports: $clock reaches no register"
      }
      set low [tcl::mathfunc::min {*}$lates]
      set high [tcl::mathfunc::max {*}$lates]
      lappend lines [format "%s_%s_registers %d" $scene $clock [llength $lates]]
      lappend lines [format "%s_%s_insertion_ps %.1f %.1f %.1f" $scene $clock $low [mean $lates] $high]
      lappend lines [format "%s_%s_skew_ps %.1f" $scene $clock [expr {$high - $low}]]
    }
  }
  return [join $lines \n]
}

# CAPTURE
# For each ADC bit and each edge, s is the capture clock arrival less the data
# arrival at the capture flop, both counted from the lane pins. The setup view takes
# the early clock and the late data, the hold view the reverse. The spread is the
# range of s over 64 bits and both edges, in the worse view.
proc capture_ends {port side scene} {
  set found {}
  foreach path_end [find_timing_paths -from $port -path_delay $side -group_path_count 8 -endpoint_path_count 1 -scene $scene] {
    set path [$path_end path]
    set edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
    set data [ps [expr {[$path arrival] - [[$path start_path] arrival]}]]
    set clock [ps [$path_end target_clk_delay]]
    dict set found $edge [list [expr {$clock - $data}] [ps [$path_end slack]] $clock]
  }
  if {[dict size $found] != 2} {
    error "reports: [get_full_name $port] reaches [dict size $found] capture edges in scene $scene, not two"
  }
  return $found
}

proc capture_summary {scenes bus} {
  set lines {}
  foreach scene $scenes {
    set views {setup {} hold {}}
    set slacks {setup {} hold {}}
    set clocks {}
    set bits 0
    foreach port [get_ports $bus] {
      incr bits
      foreach check {setup hold} side {max min} {
        dict for {edge values} [capture_ends $port $side $scene] {
          lassign $values s slack arrival
          dict lappend views $check $s
          dict lappend slacks $check $slack
          lappend clocks $arrival
        }
      }
    }
    set spread 0
    foreach check {setup hold} {
      set values [dict get $views $check]
      set range [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
      set spread [expr {max($spread, $range)}]
      lappend lines [format "%s_capture_%s_s_ps %.1f %.1f" $scene $check \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      lappend lines [format "%s_capture_%s_slack_ps %.1f" $scene $check [tcl::mathfunc::min {*}[dict get $slacks $check]]]
    }
    lappend lines [format "%s_capture_bits %d" $scene $bits]
    lappend lines [format "%s_capture_clock_ps %.1f %.1f" $scene [tcl::mathfunc::min {*}$clocks] [tcl::mathfunc::max {*}$clocks]]
    lappend lines [format "%s_capture_spread_ps %.1f" $scene $spread]
  }
  return [join $lines \n]
}
