source [file join [file dirname [info script]] load_design.tcl]

# LIMITS
set insertion_limit [required_env CHECK_CORE_INSERTION_LIMIT]
set lane_skew_limit [required_env CHECK_LANE_SKEW_LIMIT]
set adc_insertion_limit [required_env CHECK_ADC_INSERTION_LIMIT]
if {$check_blocks ne ""} {
  set hierarchy_skew_limit [required_env CHECK_HIERARCHY_SKEW_LIMIT]
  set pin_skew_limit [required_env CHECK_PIN_SKEW_LIMIT]
}
set adc_clocks [required_env CHECK_ADC_CLOCKS]

# Clocks that a gate takes from the core root, whose registers count as
# core_clk registers here (cfg_clk at the top).
set gated_clocks [expr {[info exists ::env(CHECK_GATED_CLOCKS)] ? $::env(CHECK_GATED_CLOCKS) : ""}]

# Before the tree the clock nets are single unbuffered nets, so the figures
# below show the method only and are not judged.
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Late latency at a clock pin, from the clock port: the arrival of the pin's
# active edge less the time of the clock edge that caused it.
proc pin_latency {pin clock edge} {
  set clock_object [sta::find_clock $clock]
  set latency {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> source mark]} continue
    if {$source ne $clock} continue
    set value [sta_ps [expr {[$path arrival] - [$clock_object time [expr {$mark eq "^" ? "rise" : "fall"}]]}]]
    if {$latency eq "" || $value > $latency} {
      set latency $value
    }
  }
  $paths finish
  return $latency
}

# Register and SRAM clock pins of one clock, each with its latency, the
# falling-edge registers among them, and the pins that the timer lists under
# the clock but that only a clock generated from it reaches. A falling-edge
# register (SDFL, DFFL) is timed at the fall of its clock pin, every other one
# at the rise, which also covers a rising-edge register behind an inverter.
proc clock_sinks {clock} {
  set registers {}
  set memories {}
  set generated {}
  set falling {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    set memory [get_property [get_property $cell liberty_cell] is_memory]
    if {$memory || [regexp {^(SDFH|DFFH|DFFASRHQN|ASYNC_DFFH)} $master]} {
      set edge rise
    } elseif {[regexp {^(SDFL|DFFL)} $master]} {
      set edge fall
    } else {
      error "cannot tell the active clock edge of $master ($name)"
    }
    set latency [pin_latency $pin $clock $edge]
    if {$latency eq ""} {
      lappend generated $name
    } elseif {$memory} {
      dict set memories $name $latency
    } else {
      dict set registers $name $latency
      if {$edge eq "fall"} {
        lappend falling $name
      }
    }
  }
  if {![dict size $registers]} {
    error "$clock reaches no register"
  }
  return [list $registers $memories $generated $falling]
}

# The partition that a pin belongs to: its block instance, or the level itself.
proc partition {pin} {
  foreach instance $::check_blocks {
    if {[string match "$instance/*" $pin]} {
      return $instance
    }
  }
  return $::check_top
}

proc extremes {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc row {group clock count falling low high verdict} {
  if {$::check_stage ne "routed"} {
    set verdict "not judged"
  }
  format "%-22s %-10s %8d %8s %10.1f %10.1f %10.1f  %s" $group $clock $count $falling $low $high \
    [expr {$high - $low}] $verdict
}

set rows {}
set misses {}

# CORE_CLK AT THE REGISTERS
lassign [clock_sinks core_clk] core memories generated core_falling
foreach clock $gated_clocks {
  lassign [clock_sinks $clock] registers gated_memories - gated_falling
  set core [dict merge $core $registers]
  set memories [dict merge $memories $gated_memories]
  lappend core_falling {*}$gated_falling
}
foreach pin $generated {
  if {![dict exists $core $pin] && ![dict exists $memories $pin]} {
    error "$pin is reached by a clock generated from core_clk that CHECK_GATED_CLOCKS does not name"
  }
}
set groups {}
set group_falling {}
dict for {pin latency} $core {
  dict lappend groups [partition $pin] $latency
}
foreach pin [lsort -unique $core_falling] {
  dict incr group_falling [partition $pin]
}
set all_values [dict values $core]
lassign [extremes $all_values] core_low core_high
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  lassign [extremes $values] low high
  set skew [expr {$high - $low}]
  set verdict PASS
  if {$high > $insertion_limit} {
    lappend misses [format "%s core_clk insertion %.1f ps" $group $high]
    set verdict FAIL
  }
  # The level's own registers are judged within the hierarchy, and by the lane
  # limit only at the lane level.
  if {($group ne $check_top || $check_blocks eq "") && $skew > $lane_skew_limit} {
    lappend misses [format "%s core_clk skew %.1f ps" $group $skew]
    set verdict FAIL
  }
  set falling [expr {[dict exists $group_falling $group] ? [dict get $group_falling $group] : 0}]
  lappend rows [row $group core_clk [llength $values] $falling $low $high $verdict]
}
if {$check_blocks ne ""} {
  set skew [expr {$core_high - $core_low}]
  set verdict [expr {$skew > $hierarchy_skew_limit ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    lappend misses [format "core_clk skew across the hierarchy %.1f ps" $skew]
  }
  lappend rows [row hierarchy core_clk [llength $all_values] [llength [lsort -unique $core_falling]] \
    $core_low $core_high $verdict]
}

# CORE_CLK AT THE LANE PINS
# A hierarchical pin has no arrival of its own in flat timing, so the first
# cells inside each lane stand for it. Every copy has the same wire from its
# pin to them, so their spread is the spread at the pins.
if {$check_blocks ne ""} {
  set pin_values {}
  foreach instance $check_blocks {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets $instance/core_clk]] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
      set latency [pin_latency $pin core_clk rise]
      if {$latency ne ""} {
        lappend loads $latency
      }
    }
    if {![llength $loads]} {
      error "no core_clk arrival inside $instance at its core_clk pin"
    }
    lappend pin_values [tcl::mathfunc::max {*}$loads]
  }
  lassign [extremes $pin_values] low high
  set skew [expr {$high - $low}]
  set verdict [expr {$skew > $pin_skew_limit ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    lappend misses [format "core_clk skew among the lane pins %.1f ps" $skew]
  }
  lappend rows [row "lane core_clk pins" core_clk [llength $pin_values] - $low $high $verdict]
}

# SRAMS
# Their clock pins are not registers, so they stand outside the skew limits.
# Their timing is in the flat timing report, and the row is for the record.
if {[dict size $memories]} {
  lassign [extremes [dict values $memories]] low high
  lappend rows [row "SRAM clock pins" core_clk [dict size $memories] - $low $high "not judged"]
}

# ADC_FCLK
foreach clock $adc_clocks {
  lassign [clock_sinks $clock] latencies adc_memories generated adc_falling
  if {[llength $generated]} {
    error "$clock reaches [lindex $generated 0] only through a generated clock"
  }
  set values [dict values $latencies]
  set group [partition [lindex [dict keys $latencies] 0]]
  lassign [extremes $values] low high
  set verdict [expr {$high > $adc_insertion_limit ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    lappend misses [format "%s insertion %.1f ps" $clock $high]
  }
  lappend rows [row $group $clock [llength $values] [llength $adc_falling] $low $high $verdict]
}

# REPORT
set report [open $check_report w]
puts $report "Clock arrival of $check_top, $check_mode mode, $check_corner corner, stage $check_stage"
if {$check_stage ne "routed"} {
  puts $report "NOT JUDGED: the layout has no clock tree yet, and the clocks are single unbuffered nets."
}
puts $report "Late latency from the clock port to each register clock pin, in ps, at the pin's active edge."
puts $report "The falling column counts the registers that take the fall of their clock pin. Limits: core_clk insertion"
puts $report "$insertion_limit, skew $lane_skew_limit in a lane[expr {$check_blocks ne "" ? ", $hierarchy_skew_limit across the hierarchy, $pin_skew_limit among the lane pins" : ""}],\
 adc_fclk insertion $adc_insertion_limit."
if {$gated_clocks ne ""} {
  puts $report "The core_clk rows include the registers of $gated_clocks, which is gated from the core root."
}
puts $report ""
puts $report [format "%-22s %-10s %8s %8s %10s %10s %10s  %s" group clock registers falling minimum maximum skew \
  verdict]
puts $report [join $rows \n]
puts $report ""
close $report

if {$check_stage ne "routed"} {
  finish_check "$check_top.clocks.$check_corner" {"no clock tree before routing"} NOT_MEASURED
}
finish_check "$check_top.clocks.$check_corner" $misses
