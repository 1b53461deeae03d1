set block [ord::get_db_block]

# CAPTURE FLOPS BY PIN
# Every flop that takes an ADC data bit straight from its pin is fixed above that pin
# in the rows next to the south edge, before global placement, so that every bit has
# the same short wire. Even bits take the first row of each pair and odd bits the
# second, so neighbouring flops never overlap.
set rows_by_y {}
foreach row [$block getRows] {
  dict set rows_by_y [lindex [$row getOrigin] 1] $row
}
set row_ys [lsort -integer [dict keys $rows_by_y]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set blocked {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc clear_in_row {y x_min x_max} {
  if {![dict exists $::blocked $y]} { return 1 }
  foreach span [dict get $::blocked $y] {
    if {$x_max > [lindex $span 0] && $x_min < [lindex $span 1]} { return 0 }
  }
  return 1
}

set placed 0
set widest 0
for {set bit 0} {$bit < 64} {incr bit} {
  set bterm [$block findBTerm "adc_data\[$bit\]"]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    error "capture_row: adc_data\[$bit\] has no placed pin"
  }
  set pin_x [[$bterm getBBox] xCenter]
  set flops {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} { lappend flops [$inst getName] }
  }
  if {[llength $flops] == 0} {
    error "capture_row: adc_data\[$bit\] drives no flop directly"
  }
  set widest [expr {max($widest, [llength $flops])}]
  set index 0
  foreach name [lsort $flops] {
    set inst [$block findInst $name]
    set row_index [expr {2 * $index + $bit % 2}]
    if {$row_index >= $CAPTURE_ROWS} {
      error "capture_row: adc_data\[$bit\] drives more flops than $CAPTURE_ROWS rows hold"
    }
    set y [lindex $row_ys $row_index]
    set row [dict get $rows_by_y $y]
    set width [[$inst getMaster] getWidth]
    set row_x [lindex [$row getOrigin] 0]
    set x [expr {$row_x + round(double($pin_x - $width / 2 - $row_x) / $site_width) * $site_width}]
    set shift 0
    while {![clear_in_row $y [expr {$x + $shift}] [expr {$x + $shift + $width}]]} {
      set shift [expr {$shift <= 0 ? $site_width - $shift : -$shift}]
      if {abs($shift) > 4 * $width} {
        error "capture_row: no room for $name above adc_data\[$bit\]"
      }
    }
    set x [expr {$x + $shift}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend blocked $y [list $x [expr {$x + $width}]]
    incr placed
    incr index
  }
}
puts "capture_row: $placed flops placed in [expr {2 * $widest}] rows above the ADC pins"
