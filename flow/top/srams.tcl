set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAMS BY LANE
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $SRAM_MASTER} { continue }
  if {![regexp $SRAM_LANE_REGEXP [$inst getName] -> index] || $index >= $LANE_COUNT} {
    error "srams: no lane index in [$inst getName]"
  }
  if {[dict exists $srams $index]} {
    error "srams: lane $index has two SRAMs, [$inst getName] and [[dict get $srams $index] getName]"
  }
  dict set srams $index $inst
}
if {[dict size $srams] != $LANE_COUNT} {
  error "srams: [dict size $srams] SRAMs for $LANE_COUNT lanes"
}

# STRIP
# Each SRAM stands above the outer end of its lane with its pins facing the
# centre, where the lane's north pins, its histogram unit and the generator are.
# West half: MY, pins east. East half: R0, pins west. It is set in from the
# lane's edge by its halo, so that the halo stays clear of the channel.
set sram_placed {}
for {set index 0} {$index < $LANE_COUNT} {incr index} {
  set inst [dict get $srams $index]
  set lane_box [[$block findInst [format $LANE_INSTANCE_FORMAT $index]] getBBox]
  if {$index < $LANE_COUNT / 2} {
    set orient MY
    set x [expr {ceil((double([$lane_box xMin]) / $dbu + $SRAM_HALO_X) / $SRAM_GRID_X) * $SRAM_GRID_X}]
  } else {
    set orient R0
    set x [expr {floor((double([$lane_box xMax]) / $dbu - $SRAM_HALO_X - $sram_width) / $SRAM_GRID_X) * $SRAM_GRID_X}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM

  # The halo is as wide on both sides as the pin side needs, because the row
  # cut reads its west and east values the other way round from the DEF.
  set halo_x [expr {round($SRAM_HALO_X * $dbu)}]
  set halo_y [expr {round($SRAM_HALO_Y * $dbu)}]
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  lappend sram_placed [list $index [$inst getName] $orient $x]
}

# CHECKS
foreach entry $sram_placed {
  lassign $entry index name orient x
  set box [[$block findInst $name] getBBox]
  set lane_box [[$block findInst [format $LANE_INSTANCE_FORMAT $index]] getBBox]
  if {[$box xMin] < [$lane_box xMin] || [$box xMax] > [$lane_box xMax]} {
    error "srams: $name does not stand above lane $index"
  }
  if {[$box yMin] < [$lane_box yMax] || [$box yMax] > [[$block getDieArea] yMax]} {
    error "srams: $name is not in the strip"
  }
}
puts "srams: [llength $sram_placed] SRAMs placed in the strip at y $sram_y"
