set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_layer [$tech findLayer $PIN_LAYER]
set pin_width [expr {double([$pin_layer getWidth]) / $dbu}]

proc port_bits {spec} {
  set block [ord::get_db_block]
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $spec -> base low high]} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      if {[$block findBTerm "$base\[$bit\]"] eq "NULL"} {
        error "pins: no port $base\[$bit\]"
      }
      lappend names "$base\[$bit\]"
    }
    return $names
  }
  set keyed {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $spec $name]} {
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        lappend keyed [list $base $bit $name]
      } else {
        lappend keyed [list $name -1 $name]
      }
    }
  }
  if {[llength $keyed] == 0} {
    error "pins: nothing matches $spec"
  }
  set names {}
  foreach entry [lsort -index 0 [lsort -index 1 -integer $keyed]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

# FREE TRACKS
# Pins go on tracks of the pin layer that keep a pitch clear of its straps, so that
# every pin can drop straight into the core.
set track_grid [$block findTrackGrid $pin_layer]
set track_xs [lsort -integer [$track_grid getGridX]]
set track_pitch [expr {[lindex $track_xs 1] - [lindex $track_xs 0]}]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $pin_layer} {
        lappend straps [list [expr {[$box xMin] - $track_pitch}] [expr {[$box xMax] + $track_pitch}]]
      }
    }
  }
}
proc clear_of_straps {x} {
  foreach strap $::straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} { return 0 }
  }
  return 1
}
proc nearest_track {x} {
  set first [lindex $::track_xs 0]
  return [expr {$first + round(double($x - $first) / $::track_pitch) * $::track_pitch}]
}

proc put_pin {name x edge} {
  global die dbu pin_width PIN_LAYER PIN_LENGTH
  if {$edge eq "south"} {
    set y [expr {double([$die yMin]) / $dbu + $PIN_LENGTH / 2}]
  } else {
    set y [expr {double([$die yMax]) / $dbu - $PIN_LENGTH / 2}]
  }
  place_pin -pin_name $name -layer $PIN_LAYER -location [list [expr {double($x) / $dbu}] $y] \
    -pin_size [list $pin_width $PIN_LENGTH]
  set ::placed($name) $edge
}

proc put_row {names start pitch step edge} {
  set x $start
  foreach name $names {
    while {![clear_of_straps $x]} { set x [expr {$x + $step * $pitch}] }
    if {$x < [$::die xMin] + $pitch || $x > [$::die xMax] - $pitch} {
      error "pins: the $edge edge is full at $name"
    }
    put_pin $name $x $edge
    set x [expr {$x + $step * $pitch}]
  }
}

set centre [nearest_track [expr {([$die xMin] + [$die xMax]) / 2}]]

# SOUTH EDGE
# The clock sits in the middle of its 64 data pins, which keep an even pitch so that
# the capture row above them has equal wires.
set adc_pitch [expr {round($ADC_PIN_PITCH * $dbu)}]
set data_bits [port_bits {adc_data[0:63]}]
set south [concat [lrange $data_bits 0 31] adc_fclk [lrange $data_bits 32 63]]
set x [expr {$centre - 32 * $adc_pitch}]
foreach name $south {
  if {![clear_of_straps $x]} {
    error "pins: $name falls on a strap, out of step with the strap pitch"
  }
  put_pin $name $x south
  incr x $adc_pitch
}
put_row [port_bits adc_rst_n] [expr {$centre - 36 * $adc_pitch}] $adc_pitch -1 south

# NORTH EDGE
set north_pitch [expr {round($NORTH_PIN_PITCH * $dbu)}]
put_pin core_clk $centre north
set west {}
foreach spec $NORTH_PINS_WEST {
  foreach name [port_bits $spec] {
    if {![info exists placed($name)] && [lsearch -exact $west $name] < 0} { lappend west $name }
  }
}
put_row [lreverse $west] [expr {$centre - $north_pitch}] $north_pitch -1 north
set east {}
foreach spec $NORTH_PINS_EAST {
  foreach name [port_bits $spec] {
    if {![info exists placed($name)] && [lsearch -exact [concat $west $east] $name] < 0} { lappend east $name }
  }
}
set rest {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [[$bterm getNet] getSigType]
  if {![info exists placed($name)] && [lsearch -exact $east $name] < 0 && $kind ni {POWER GROUND}} {
    lappend rest $name
  }
}
if {[llength $rest] > 0} {
  puts "pins: ports outside the listed groups, placed at the east end: [join $rest { }]"
}
put_row [concat $east [lsort -dictionary $rest]] [expr {$centre + $north_pitch}] $north_pitch 1 north

puts "pins: [llength [array names placed]] pins placed"
