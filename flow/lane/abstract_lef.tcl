source [file join [file dirname [info script]] platform.tcl]
set results $::env(RESULTS_DIR)
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

read_db $results/$::env(ABSTRACT_SOURCE).odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m6 [$tech findLayer M6]

# RESERVED BANDS
# The bands are taken out and the abstract blocks every M6 track that the lane itself
# may route on, wire for wire. The top can then use the band tracks and reach the
# supply pins on the straps.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend bands [list [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {[llength $bands] == 0} {
  error "abstract_lef: the database has no reserved M6 bands"
}
set keep_out $bands
set spacing [$m6 getSpacing]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m6} {
        lappend keep_out [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
      }
    }
  }
}
set half_width [expr {[$m6 getWidth] / 2}]
set lane_tracks {}
foreach y [[$block findTrackGrid $m6] getGridY] {
  set low [expr {$y - $half_width}]
  set high [expr {$y + $half_width}]
  set free 1
  foreach span $keep_out {
    if {$high > [lindex $span 0] && $low < [lindex $span 1]} { set free 0 }
  }
  if {$free} { lappend lane_tracks [list $low $high] }
}
set runs {}
foreach track [lsort -index 0 -integer $lane_tracks] {
  if {[llength $runs] > 0 && [lindex $track 0] - [lindex $runs end 1] <= $spacing} {
    lset runs end 1 [lindex $track 1]
  } else {
    lappend runs $track
  }
}
foreach run $runs {
  odb::dbObstruction_create $block $m6 [$die xMin] [lindex $run 0] [$die xMax] [lindex $run 1]
}

# LOWER LAYERS
# M5 stays open along the north and south edges, where the pins are reached.
set pin_clearance [expr {round(($PIN_LENGTH + 0.1) * $dbu)}]
foreach name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
odb::dbObstruction_create $block [$tech findLayer M5] [$die xMin] [expr {[$die yMin] + $pin_clearance}] \
  [$die xMax] [expr {[$die yMax] - $pin_clearance}]

# CELLS AND GRID
# The abstract is written from pins and obstructions alone. Cells and straps are taken
# out of this session, so that no implant or strap shape lands among the obstructions
# and the straps stay reachable as supply pins.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    odb::dbSWire_destroy $swire
  }
}

write_abstract_lef -bloat_factor 0 $abstract_dir/mlse_lane.lef

# PIN WIRES
# The lane's own M5 wire on each edge pin's track runs on past the pin. Written
# as an obstruction, it stands at the pin's end, where every top wire that lands
# there breaks the end-of-line keep-out against it. The pin takes that metal,
# which is its own net, into its shape instead.
proc lef_rect {line} {
  if {![regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2]} {
    error "abstract_lef: cannot read [string trim $line]"
  }
  return [list $lead $x1 $y1 $x2 $y2]
}
set file [open $abstract_dir/mlse_lane.lef]
set lines [split [read $file] \n]
close $file
set pin_rects {}
set obs_rects {}
set section ""
set layer ""
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [string trim [lindex $lines $index]]
  if {[string match "PIN *" $line]} {
    set section pin
  } elseif {$line eq "OBS"} {
    set section obs
  } elseif {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
  } elseif {[string match RECT* $line] && $layer eq "M5"} {
    lappend ${section}_rects [list $index {*}[lrange [lef_rect [lindex $lines $index]] 1 end]]
  }
}
set merged 0
foreach pin $pin_rects {
  lassign $pin pin_line x1 y1 x2 y2
  foreach obstruction $obs_rects {
    lassign $obstruction obs_line ox1 oy1 ox2 oy2
    if {$ox1 == $x1 && $ox2 == $x2 && $oy1 <= $y2 && $oy2 >= $y1} {
      set y1 [expr {min($y1, $oy1)}]
      set y2 [expr {max($y2, $oy2)}]
      lset lines $obs_line ""
      incr merged
    }
  }
  set lead [lindex [lef_rect [lindex $lines $pin_line]] 0]
  lset lines $pin_line "$lead$x1 $y1 $x2 $y2 ;"
}
set file [open $abstract_dir/mlse_lane.lef w]
puts $file [join [lsearch -all -inline -not -exact $lines ""] \n]
close $file
if {$merged == 0} {
  error "abstract_lef: no pin wire found on M5"
}
puts "abstract_lef: $merged M5 wires taken into [llength $pin_rects] pin shapes"
puts "abstract_lef: [llength $runs] M6 obstructions between [llength $bands] open bands"
