set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [$tech findLayer M6]

# TRACK WINDOWS
set track_grid [$block findTrackGrid $m6]
if {$track_grid eq "NULL"} {
  error "reserve_m6: M6 has no tracks"
}
set track_ys [lsort -integer [$track_grid getGridY]]
set pitch [expr {round($PDN_M6_PITCH * $dbu)}]
set track_pitch [expr {[lindex $track_ys 1] - [lindex $track_ys 0]}]
set tracks_per_window [expr {$pitch / $track_pitch}]
if {$tracks_per_window * $track_pitch != $pitch || [$die dy] % $pitch != 0} {
  error "reserve_m6: the strap pitch must hold whole M6 tracks and the die whole strap pitches"
}
if {3 * $RESERVE_M6_TRACKS < $tracks_per_window} {
  error "reserve_m6: $RESERVE_M6_TRACKS of $tracks_per_window tracks is less than a third"
}

# BANDS
# Each band covers the wires of its tracks exactly, so that lane wires on the next
# tracks keep the minimum spacing to the top's wires in the band.
set half_width [expr {[$m6 getWidth] / 2}]
set bands {}
foreach y $track_ys {
  set index [expr {($y - [$die yMin]) / $track_pitch}]
  set slot [expr {$index % $tracks_per_window}]
  if {$slot == $RESERVE_M6_FIRST_TRACK} {
    set top_y [expr {$y + ($RESERVE_M6_TRACKS - 1) * $track_pitch}]
    lappend bands [list [expr {$y - $half_width}] [expr {$top_y + $half_width}]]
  }
}

# STRAPS CLEAR OF BANDS
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m6} { continue }
      foreach band $bands {
        if {[$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1]} {
          error "reserve_m6: an M6 strap of $net at y [expr {double([$box yMin]) / $dbu}] lies in a reserved band"
        }
      }
    }
  }
}

foreach band $bands {
  odb::dbObstruction_create $block $m6 [$die xMin] [lindex $band 0] [$die xMax] [lindex $band 1]
}
set reserved [expr {[llength $bands] * $RESERVE_M6_TRACKS}]
puts [format "reserve_m6: %d bands, %d of %d M6 tracks reserved" [llength $bands] $reserved [llength $track_ys]]
