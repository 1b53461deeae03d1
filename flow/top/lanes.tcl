set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# LANE ROW
# Every lane stands in R0 just above the port buffer band, so that the eight
# lanes are exact copies for the capture timing. The lanes do not sit on the
# row grid, which place_macro refuses, so they are set in the database
# directly.
set lane_y_dbu [expr {[$die yMin] + round($ADC_BUFFER_BAND * $dbu)}]
set lanes {}
for {set index 0} {$index < $LANE_COUNT} {incr index} {
  set name [format $LANE_INSTANCE_FORMAT $index]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "lanes: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $LANE_MASTER} {
    error "lanes: $name is a [[$inst getMaster] getName], not a $LANE_MASTER"
  }
  $inst setOrient R0
  $inst setLocation [expr {round($index * $lane_pitch * $dbu)}] $lane_y_dbu
  $inst setPlacementStatus FIRM
  lappend lanes $inst
}

set others {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $LANE_MASTER && [lsearch -exact $lanes $inst] < 0} {
    lappend others [$inst getName]
  }
}
if {[llength $others] > 0} {
  error "lanes: lane instances outside the row: $others"
}

# CHANNELS
# The channels are measured between the placed lanes, not taken from the pitch.
set channels {}
set previous ""
foreach inst $lanes {
  set box [$inst getBBox]
  if {[$box yMin] != $lane_y_dbu || [$inst getOrient] ne "R0"} {
    error "lanes: [$inst getName] is not in R0 above the port buffer band"
  }
  if {$previous ne ""} {
    set gap [expr {double([$box xMin] - [[$previous getBBox] xMax]) / $dbu}]
    if {$gap <= 0 || $gap > $CHANNEL_MAX + 1e-6} {
      error [format "lanes: the channel east of %s is %.3f um" [$previous getName] $gap]
    }
    lappend channels [list [[$previous getBBox] xMax] [$box xMin]]
  }
  set previous $inst
}
puts [format "lanes: %d lanes at a pitch of %.3f um, channels of %.3f um" \
  [llength $lanes] $lane_pitch [expr {double([lindex $channels 0 1] - [lindex $channels 0 0]) / $dbu}]]
