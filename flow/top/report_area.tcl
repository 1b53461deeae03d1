# The top's utilization counts its cells, taps and SRAMs over its own area,
# which is the die less the lane footprints. Filler and decap cells are counted
# apart and left out.
proc area_summary {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set um2 [expr {double($dbu) * $dbu}]
  set die [$block getDieArea]
  set die_area [expr {double([$die dx]) * [$die dy] / $um2}]
  set lane_area 0.0
  set sram_area 0.0
  set cell_area 0.0
  set cells 0
  set taps 0
  set fillers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $um2}]
    if {[$master getName] eq $::LANE_MASTER} {
      set lane_area [expr {$lane_area + $area}]
    } elseif {[$master getName] eq $::SRAM_MASTER} {
      set sram_area [expr {$sram_area + $area}]
    } elseif {[$master getName] in $::FILL_CELLS} {
      incr fillers
    } else {
      set cell_area [expr {$cell_area + $area}]
      if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
      } else {
        incr cells
      }
    }
  }
  set top_area [expr {$die_area - $lane_area}]
  set lines {}
  lappend lines [format "die_area_um2 %.1f" $die_area]
  lappend lines [format "lane_area_um2 %.1f" $lane_area]
  lappend lines [format "top_area_um2 %.1f" $top_area]
  lappend lines [format "top_cells %d" $cells]
  lappend lines [format "top_tap_cells %d" $taps]
  lappend lines [format "top_fill_cells %d" $fillers]
  lappend lines [format "top_cell_area_um2 %.1f" $cell_area]
  lappend lines [format "sram_area_um2 %.1f" $sram_area]
  lappend lines [format "top_utilization_pct %.2f" [expr {100.0 * ($cell_area + $sram_area) / $top_area}]]
  return [join $lines \n]
}
