set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster $LANE_MASTER]

# RESERVED M6 BANDS
# The bands follow the lane's own reservation settings, counted from the lane's
# south edge, and the abstract must leave them empty.
set lane_settings [interp create]
$lane_settings eval [list source [file join $flow_dir .. lane settings.tcl]]
set strap_pitch [$lane_settings eval set PDN_M6_PITCH]
set band_first [$lane_settings eval set RESERVE_M6_FIRST_TRACK]
set band_tracks [$lane_settings eval set RESERVE_M6_TRACKS]
interp delete $lane_settings

set m6 [$tech findLayer $LANE_SHARED_LAYER]
set track_ys [lsort -integer [[$block findTrackGrid $m6] getGridY]]
set track_pitch [expr {[lindex $track_ys 1] - [lindex $track_ys 0]}]
set tracks_per_window [expr {round($strap_pitch * $dbu) / $track_pitch}]
set half_width [expr {[$m6 getWidth] / 2}]
set lane_height_dbu [$lane_master getHeight]
set lane_south [[[$block findInst [format $LANE_INSTANCE_FORMAT 0]] getBBox] yMin]
set bands {}
foreach y $track_ys {
  set y [expr {$y - $lane_south}]
  if {$y < 0} { continue }
  if {$y >= $lane_height_dbu} { break }
  if {$y / $track_pitch % $tracks_per_window == $band_first} {
    set last [expr {$y + ($band_tracks - 1) * $track_pitch}]
    lappend bands [list [expr {$y - $half_width}] [expr {$last + $half_width}]]
  }
}
if {[llength $bands] == 0} {
  error "blockages: no reserved M6 band over the lane"
}

# LANE M6 SHAPES
# The straps, which are pins, stay open for the drops from M7. No obstruction
# of the abstract may lie in a band.
set straps {}
foreach mterm [$lane_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $m6} { continue }
      foreach band $bands {
        if {[$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1]} {
          error "blockages: lane pin [$mterm getName] lies in a reserved M6 band"
        }
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}
foreach box [$lane_master getObstructions] {
  if {[$box getTechLayer] ne $m6} { continue }
  foreach band $bands {
    if {[$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1]} {
      error [format "blockages: the lane abstract has an M6 obstruction in the band at %.3f um" \
        [expr {double([lindex $band 0]) / $dbu}]]
    }
  }
}

# M6 intervals closed to the top: everything but the bands and the straps
set open [lsort -integer -index 0 [concat $bands $straps]]
set closed {}
set from 0
foreach interval $open {
  lassign $interval low high
  if {$low > $from} { lappend closed [list $from $low] }
  if {$high > $from} { set from $high }
}
if {$from < $lane_height_dbu} { lappend closed [list $from $lane_height_dbu] }

# PIN STRIPS
# Layers on which the lane has edge pins stay open along that edge, one pitch
# deeper than its deepest pin.
proc edge_depth {master layer edge} {
  set depth 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} { continue }
        if {$edge eq "south" && [$box yMin] == 0} {
          set depth [expr {max($depth, [$box yMax])}]
        } elseif {$edge eq "north" && [$box yMax] == [$master getHeight]} {
          set depth [expr {max($depth, [$master getHeight] - [$box yMin])}]
        }
      }
    }
  }
  if {$depth > 0} {
    set depth [expr {$depth + [$layer getPitch]}]
  }
  return $depth
}

# ROUTING OBSTRUCTIONS OVER THE LANES
set count 0
for {set index 0} {$index < $LANE_COUNT} {incr index} {
  set box [[$block findInst [format $LANE_INSTANCE_FORMAT $index]] getBBox]
  foreach name $LANE_OWN_LAYERS {
    set layer [$tech findLayer $name]
    set south [edge_depth $lane_master $layer south]
    set north [edge_depth $lane_master $layer north]
    odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMin] + $south}] \
      [$box xMax] [expr {[$box yMax] - $north}]
    incr count
  }
  foreach interval $closed {
    lassign $interval low high
    odb::dbObstruction_create $block $m6 [$box xMin] [expr {[$box yMin] + $low}] \
      [$box xMax] [expr {[$box yMin] + $high}]
    incr count
  }
}

# CHANNELS
# The channels are kept for the H-tree branch buffers. Soft blockages let the
# legalizer push logic from the strip into them, so these are hard, and the
# clock-tree step takes them off before it places its buffers. They stop short
# of the end caps, which are fixed in every channel row.
set tap_width [[[ord::get_db] findMaster $TAP_CELL_NAME] getWidth]
set row_halo [expr {round($ROW_HALO_X * $dbu)}]
foreach channel $channels {
  lassign $channel low high
  odb::dbBlockage_create $block [expr {$low + $row_halo + $tap_width}] $lane_south \
    [expr {$high - $row_halo - $tap_width}] [expr {$lane_south + $lane_height_dbu}]
  incr count
}
puts [format "blockages: %d M6 bands of %d tracks open over each lane, %d blockages" \
  [llength $bands] $band_tracks $count]
