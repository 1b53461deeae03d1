set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $ADC_PORT_BUFFER]
if {$master eq "NULL"} {
  error "port_buffers: no cell $ADC_PORT_BUFFER"
}

# BAND ROW
set core_south [[$block getCoreArea] yMin]
set band_row ""
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[lindex $origin 1] == $core_south + $ADC_PORT_BUFFER_ROW * [[$row getSite] getHeight]} {
    set band_row $row
  }
}
if {$band_row eq ""} {
  error "port_buffers: no row $ADC_PORT_BUFFER_ROW in the band"
}
set lane_south [[[$block findInst [format $LANE_INSTANCE_FORMAT 0]] getBBox] yMin]
set row_box [$band_row getBBox]
if {[$row_box yMax] > $lane_south} {
  error "port_buffers: row $ADC_PORT_BUFFER_ROW reaches the lanes"
}
set row_x [lindex [$band_row getOrigin] 0]
set row_y [lindex [$band_row getOrigin] 1]
set site_width [[$band_row getSite] getWidth]
set width [$master getWidth]

# The taps and end caps of the row are in place already.
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
proc free_at {x width} {
  foreach interval $::taken {
    if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} { return 0 }
  }
  return 1
}

# BUFFERS
# One buffer for each ADC port, straight below its lane pin, so that the clock
# and the data bits of a lane see the same cell and the same wire. They are
# fixed and kept from the repairs, which would otherwise size them apart.
set count 0
set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match adc_* $name]} { continue }
  set net [$bterm getNet]
  set lane_pin ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $LANE_MASTER} { set lane_pin $iterm }
  }
  if {$lane_pin eq "" || [llength [$net getITerms]] != 1} {
    error "port_buffers: $name does not go straight to one lane pin"
  }
  set pin_x [[$lane_pin getBBox] xCenter]
  set x [expr {$row_x + round(double($pin_x - $width / 2 - $row_x) / $site_width) * $site_width}]
  set step 0
  while {![free_at $x $width]} {
    incr step
    set x [expr {$x + ($step % 2 ? $step : -$step) * $site_width}]
  }
  if {$step > 0} { incr moved }
  set base [regsub -all {\[(\d+)\]} $name {_\1}]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $ADC_PORT_BUFFER \
    -location [list [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]] \
    -buffer_name adc_port_buffer_$base -net_name adc_port_$base]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setOrient [$band_row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { [$iterm getNet] setDoNotTouch 1 }
  }
  lappend taken [list $x [expr {$x + $width}]]
  incr count
}
puts "port_buffers: $count ADC port buffers in row $ADC_PORT_BUFFER_ROW of the band, $moved moved off a tap"
