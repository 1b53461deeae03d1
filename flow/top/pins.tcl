set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_layer [$tech findLayer $PIN_LAYER]
set pin_width [expr {double([$pin_layer getWidth]) / $dbu}]

# SOUTH EDGE
# Each ADC port stands on the die edge straight below its lane pin, on the same
# layer and with the same width, so that every bit of a lane crosses the band
# through the same port buffer and the same short wire.
set placed [dict create]
for {set index 0} {$index < $LANE_COUNT} {incr index} {
  set lane [$block findInst [format $LANE_INSTANCE_FORMAT $index]]
  set lane_south [[$lane getBBox] yMin]
  foreach iterm [$lane getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set box [$iterm getBBox]
    if {[$box yMin] != $lane_south} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      error "pins: [$lane getName]/[[$iterm getMTerm] getName] on the south edge has no port of its own"
    }
    set bterm [lindex [$net getBTerms] 0]
    set name [$bterm getName]
    if {![string match adc_* $name]} {
      error "pins: $name would go on the south edge"
    }
    set layer ""
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [[$geometry getTechLayer] getName]
      }
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$die yMin] / double($dbu) + $ADC_PIN_LENGTH / 2}]] \
      -pin_size [list [expr {double([$box dx]) / $dbu}] $ADC_PIN_LENGTH]
    dict set placed $name south
  }
}
foreach bterm [$block getBTerms] {
  if {[string match adc_* [$bterm getName]] && ![dict exists $placed [$bterm getName]]} {
    error "pins: [$bterm getName] does not meet a lane pin"
  }
}

# NORTH TARGETS
# A lane's own port (frm_data_L[b], frm_valid_L, scan chain 8L+c) aims at the
# matching lane pin, and every other port at the centre of the die, where the
# core_clk port is the root of the H-tree.
proc lane_pin_x {index pin} {
  set lane [[ord::get_db_block] findInst [format $::LANE_INSTANCE_FORMAT $index]]
  set iterm [$lane findITerm $pin]
  if {$iterm eq "NULL"} {
    error "pins: [$lane getName] has no pin $pin"
  }
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set targets {}
set centre_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[dict exists $placed $name] || [[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  if {[regexp {^(\w+)_(\d+)(\[\d+\])?$} $name -> base index bit] && $index < $LANE_COUNT} {
    lappend targets [list [lane_pin_x $index $base$bit] $name]
  } elseif {[regexp {^(scan_in|scan_out)\[(\d+)\]$} $name -> base bit] && $bit < 8 * $LANE_COUNT} {
    lappend targets [list [lane_pin_x [expr {$bit / 8}] "$base\[[expr {$bit % 8}]\]"] $name]
  } elseif {$name ne "core_clk"} {
    lappend centre_ports $name
  }
}
set centre_ports [lsort -dictionary $centre_ports]
set half [expr {[llength $centre_ports] / 2}]
set centre_ports [concat [lrange $centre_ports 0 [expr {$half - 1}]] core_clk [lrange $centre_ports $half end]]
foreach name $centre_ports {
  lappend targets [list $centre $name]
}
set targets [lsort -integer -index 0 $targets]

# NORTH POSITIONS
# Pool adjacent violators: the pins keep the order of their targets, stand at
# least one pitch apart and move as little as they can (least squares).
set pitch [expr {round($NORTH_PIN_PITCH * $dbu)}]
set blocks {}
set position 0
foreach target $targets {
  lappend blocks [list [expr {double([lindex $target 0] - $position * $pitch)}] 1]
  incr position
  while {[llength $blocks] > 1} {
    lassign [lindex $blocks end] last_value last_count
    lassign [lindex $blocks end-1] value count
    if {$value <= $last_value} { break }
    set blocks [lreplace $blocks end-1 end \
      [list [expr {($value * $count + $last_value * $last_count) / ($count + $last_count)}] [expr {$count + $last_count}]]]
  }
}
set track_grid [$block findTrackGrid $pin_layer]
set track_xs [$track_grid getGridX]
set track_first [lindex $track_xs 0]
set track_pitch [expr {[lindex $track_xs 1] - $track_first}]
set low [expr {[$die xMin] + $pitch}]
set high [expr {[$die xMax] - $pitch}]
set position 0
set previous ""
set pin_y [expr {double([$die yMax]) / $dbu - $PIN_LENGTH / 2}]
foreach entry $blocks {
  lassign $entry value count
  for {set k 0} {$k < $count} {incr k} {
    set name [lindex $targets $position 1]
    set x [expr {$value + $position * $pitch}]
    set x [expr {$track_first + round(($x - $track_first) / $track_pitch) * $track_pitch}]
    if {$previous ne "" && $x < $previous + $pitch} {
      set x [expr {$previous + $pitch}]
    }
    while {$x < $low} {
      incr x $track_pitch
    }
    if {$x > $high} {
      error "pins: the north edge is full at $name"
    }
    place_pin -pin_name $name -layer $PIN_LAYER -location [list [expr {double($x) / $dbu}] $pin_y] \
      -pin_size [list $pin_width $PIN_LENGTH]
    dict set placed $name north
    set previous $x
    incr position
  }
}
puts "pins: [dict size $placed] pins placed, [llength $targets] on the north edge"
