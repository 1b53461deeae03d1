source [file join [file dirname [info script]] .. checks load_design.tcl]

set view [required_env MODEL_CHECK_VIEW]
if {$view ni {model flat}} {
  error "MODEL_CHECK_VIEW is $view, not model or flat"
}
set slack_file [required_env MODEL_CHECK_SLACKS]
set instances [required_env MODEL_CHECK_INSTANCES]
set clock_pins [required_env MODEL_CHECK_CLOCK_PINS]
set port_clock [required_env MODEL_CHECK_PORT_CLOCK]

# Slack in ps, or "-" where no path of that kind runs through the pin.
# Properties come in the Liberty unit, which the loader has checked is 1 ps.
proc slack_ps {object side} {
  set worst [get_property $object slack_$side]
  if {$worst eq "" || abs($worst) > 1e20} {
    return -
  }
  format %.2f $worst
}

# The worst slack of the timed paths through a pin, by path search, or "-".
# In the model session a lane pin's slack property read up to 27.5 ps above the
# worst path that report_checks found through the same pin (u_lane_6/sts_bank,
# shift FF: 9523.71 against 9496.19 ps), so the model takes the lower of the
# two. Flat, the far-side property equalled the path search at that pin
# (9501.16 ps), and a search through every lane pin did not end within the
# sessions' time-out, so the flat view keeps the property.
proc path_slack_ps {pin side} {
  set worst -
  foreach path [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack ne "" && abs($slack) < 1e20 && ($worst eq "-" || $slack < $worst)} {
      set worst $slack
    }
  }
  expr {$worst eq "-" ? "-" : [format %.2f $worst]}
}

proc worst_of {values} {
  set worst -
  foreach value $values {
    if {$value ne "-" && ($worst eq "-" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# FAR SIDE OF A BLOCK PIN
# Flat, the lane pin is a hierarchical pin without a timing node. Every path
# through it passes exactly one leaf pin or port on the other side of it, so
# the worst slack through the lane pin is the worst over those.
proc far_side {instance pin} {
  set name [get_full_name $pin]
  if {[get_property $pin direction] eq "input"} {
    set net [get_nets -quiet $name]
    set inside 1
  } else {
    set net [get_nets -quiet -of_objects $pin]
    set inside 0
  }
  if {$net eq ""} {
    error "no net on the far side of $name"
  }
  set found {}
  foreach load [get_pins -quiet -of_objects $net] {
    if {[get_property $load is_hierarchical]} continue
    if {[get_property $load direction] ni {input bidirect}} continue
    set in_block [string match $instance/* [get_full_name $load]]
    if {$in_block == $inside} {
      lappend found $load
    }
  }
  if {!$inside} {
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] in {output bidirect}} {
        lappend found $port
      }
    }
  }
  return $found
}

# PORT REFERENCE
# Port delays of the top count from one register near the mean clock arrival,
# which the two views pick from different register sets. The pick, its late
# and early arrival and the ports timed against it come from the SDC as the
# timer holds it.
set sdc_copy [file rootname $slack_file].sdc
write_sdc $sdc_copy
set source [open $sdc_copy]
set text [read $source]
close $source
set reference -
set reference_arrival "- -"
set referenced_ports {}
set pattern {-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]}
foreach line [split $text \n] {
  if {![regexp -- $pattern $line -> clock pin ports] || $clock ne $port_clock} continue
  if {$reference eq "-"} {
    set reference $pin
    set reference_pin [get_pins $reference]
    set reference_arrival [format "%.2f %.2f" [get_property $reference_pin arrival_max_rise] \
      [get_property $reference_pin arrival_min_rise]]
  }
  foreach port $ports {
    dict set referenced_ports $port $clock
  }
}

# TOP PORT BEHIND A LANE PIN
# The top port that a lane pin reaches through buffers and inverters alone, or
# "-". The top netlist is the same in both views, so only the model traces it.
proc single_input {pin} {
  set cell [get_cells -of_objects $pin]
  set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] == 1} {
    return $inputs
  }
  return ""
}

proc port_behind {pin} {
  set nets [get_nets -quiet -of_objects $pin]
  set input [expr {[get_property $pin direction] eq "input"}]
  for {set step 0} {$step < 64 && [llength $nets]} {incr step} {
    set next {}
    foreach net $nets {
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq ($input ? "input" : "output")} {
          return [get_full_name $port]
        }
      }
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] ne ($input ? "output" : "input")} continue
        set through [expr {$input ? [single_input $other] : $other}]
        if {$through eq "" || [single_input $through] eq ""} continue
        set cell [get_cells -of_objects $through]
        set far [expr {$input ? $through : [get_pins -of_objects $cell -filter "direction == output"]}]
        lappend next {*}[get_nets -quiet -of_objects $far]
      }
    }
    set nets $next
  }
  return -
}

# LANE PINS
# One row a lane pin: instance, pin, direction, worst setup and hold slack of
# the paths through it, and the number of far-side loads (flat) or 1 (model).
# The model adds the top port behind the pin and the clock of its reference.
set rows {}
set unloaded {}
foreach instance $instances {
  if {[get_cells -quiet $instance] eq ""} {
    error "no instance $instance in $check_top"
  }
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin name]
    if {[regsub {\[.*$} $port {}] in $clock_pins} continue
    set direction [get_property $pin direction]
    if {$view eq "model"} {
      set objects [list $pin]
    } else {
      set objects [far_side $instance $pin]
    }
    if {![llength $objects]} {
      lappend unloaded "$instance/$port"
      set setup -
      set hold -
    } else {
      set setup [worst_of [lmap object $objects {slack_ps $object max}]]
      set hold [worst_of [lmap object $objects {slack_ps $object min}]]
      if {$view eq "model"} {
        set setup [worst_of [list $setup [path_slack_ps $pin max]]]
        set hold [worst_of [list $hold [path_slack_ps $pin min]]]
      }
    }
    set row [list $instance $port $direction $setup $hold [llength $objects]]
    if {$view eq "model"} {
      set top_port [port_behind $pin]
      set port_reference [expr {[dict exists $referenced_ports $top_port] ? [dict get $referenced_ports $top_port] : "-"}]
      lappend row $top_port $port_reference
    }
    lappend rows [join $row \t]
  }
}
if {![llength $rows]} {
  error "no lane pins found under $instances"
}

set sink [open $slack_file w]
puts $sink "# view $view"
puts $sink "# mode $check_mode"
puts $sink "# corner $check_corner"
puts $sink "# netlists $::env(CHECK_NETLISTS)"
puts $sink "# libraries [llength $::env(CHECK_LIBS)]: [lindex $::env(CHECK_LIBS) end]"
puts $sink "# reference $port_clock $reference $reference_arrival"
foreach pin $unloaded {
  puts $sink "# no far side: $pin"
}
set columns {instance pin direction setup hold objects}
if {$view eq "model"} {
  lappend columns port reference
}
puts $sink [join $columns \t]
puts $sink [join $rows \n]
puts $sink "# end [llength $rows] pins"
close $sink
puts "wrote [llength $rows] lane pins to $slack_file"
