set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SPARE CELLS
# Groups of spare gates and scan flops on a regular grid over spare_region
# ({x_min y_min x_max y_max} in um, set by the caller), for metal-only fixes.
# Each group sits in one row at the free span nearest its grid point, clear of
# macros and their halos, placement blockages and fixed cells. Signal inputs go
# to the group's own tie cell and outputs stay open. The flops take the core
# clock root, so that the tree reaches them and a fix can use them as they
# stand. They stay out of the scan chains, since a chain through them would
# change the chain lengths that test patterns assume.
proc spare_microns {value} { return [expr {double($value) / $::dbu}] }

proc spare_clock_net {port} {
  set net [[$::block findBTerm $port] getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
    }
    set loads [lsort -unique $loads]
    if {[llength $loads] != 1} {
      error "spare_cells: $port does not reach one clock root through buffers"
    }
    set inst [lindex $loads 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {![regexp {^BUFx} [[$inst getMaster] getName]]} { return $net }
  }
}

# BLOCKED SPANS
# Macros with their halos, placement blockages (the soft ones too, since they
# keep channels and bands free) and every fixed or firm cell.
lassign $spare_region region_x_min region_y_min region_x_max region_y_max
set blocked_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lassign $SPARE_MACRO_HALO halo_x halo_y
    lappend blocked_boxes [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_spans {row} {
  set box [$row getBBox]
  set low [expr {max([$box xMin], round($::region_x_min * $::dbu))}]
  set high [expr {min([$box xMax], round($::region_x_max * $::dbu))}]
  set cuts {}
  foreach blocked $::blocked_boxes {
    lassign $blocked x_min y_min x_max y_max
    if {$y_min < [$box yMax] && $y_max > [$box yMin] && $x_min < $high && $x_max > $low} {
      lappend cuts [list $x_min $x_max]
    }
  }
  set spans {}
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x_min x_max
    if {$x_min > $low} { lappend spans [list $low $x_min] }
    set low [expr {max($low, $x_max)}]
  }
  if {$high > $low} { lappend spans [list $low $high] }
  return $spans
}

# GROUP
set group_masters {}
set group_width 0
foreach name [concat $SPARE_GROUP [list $SPARE_TIE]] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare_cells: no cell $name"
  }
  lappend group_masters $master
  incr group_width [$master getWidth]
}
set clock_net [spare_clock_net $SPARE_CLOCK_PORT]

# SITES
set rows {}
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y >= round($region_y_min * $dbu) && [[$row getBBox] yMax] <= round($region_y_max * $dbu)} {
    lappend rows $row
  }
}
if {[llength $rows] == 0} {
  error "spare_cells: no rows in the spare region $spare_region"
}
set step_x [expr {($region_x_max - $region_x_min) / $SPARE_COLUMNS}]
set step_y [expr {($region_y_max - $region_y_min) / $SPARE_ROWS}]
set spare_groups {}
set spare_area 0.0
for {set grid_row 0} {$grid_row < $SPARE_ROWS} {incr grid_row} {
  for {set column 0} {$column < $SPARE_COLUMNS} {incr column} {
    set point_x [expr {round(($region_x_min + ($column + 0.5) * $step_x) * $dbu) - $group_width / 2}]
    set point_y [expr {round(($region_y_min + ($grid_row + 0.5) * $step_y) * $dbu)}]
    set best ""
    foreach row $rows {
      set site_width [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set row_y [[$row getBBox] yMin]
      foreach span [free_spans $row] {
        lassign $span low high
        set low [expr {$origin + int(ceil(double($low - $origin) / $site_width)) * $site_width}]
        if {$high - $low < $group_width} { continue }
        set x [expr {min(max($point_x, $low), $high - $group_width)}]
        set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
        set distance [expr {abs($x - $point_x) + abs($row_y - $point_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row $x]
        }
      }
    }
    if {$best eq ""} {
      error "spare_cells: no free span of [spare_microns $group_width] um for group $column,$grid_row"
    }
    lassign $best distance row x
    set group [format "spare_%d_%d" $column $grid_row]
    set y [[$row getBBox] yMin]

    # The tie cell goes last in the row; its net takes every signal input.
    set insts {}
    foreach master $group_masters {
      set inst [odb::dbInst_create $block $master ${group}_[llength $insts]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      lappend insts $inst
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set tie [lindex $insts end]
    set tie_net [odb::dbNet_create $block ${group}_tie]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
    }
    foreach inst [lrange $insts 0 end-1] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} { continue }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
    }
    $tie setDoNotTouch 1
    lappend spare_groups [list $group [spare_microns $x] [spare_microns $y]]
  }
}
global_connect
puts [format "spare_cells: %d groups of %d cells, %.2f um2, flops on %s" [llength $spare_groups] \
  [llength $group_masters] $spare_area [$clock_net getName]]
foreach group $spare_groups {
  puts [format "spare_cells: %s ends at %.3f %.3f" {*}$group]
}
