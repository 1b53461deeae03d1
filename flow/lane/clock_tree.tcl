source [file join [file dirname [info script]] platform.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
set results $::env(RESULTS_DIR)

read_db $results/3_place.odb
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
if {[info exists ::env(PRE_CTS_TCL)]} { source $::env(PRE_CTS_TCL) }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# CLOCK MULTIPLEXERS
# Each clock port feeds one scan clock multiplexer through its port buffer, and the
# multiplexer output is the root of the tree. The multiplexer is moved next to its
# pin: core_clk on the north edge, adc_fclk on the south edge above the capture rows.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "cts: [$inst getName] has no output net"
}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
  }
  return [lsort -unique $loads]
}
proc clock_mux {port} {
  set loads [loads_of [[[ord::get_db_block] findBTerm $port] getNet]]
  set port_buffers {}
  while {[llength $loads] == 1 && [regexp {^BUFx} [[[lindex $loads 0] getMaster] getName]]} {
    lappend port_buffers [lindex $loads 0]
    set loads [loads_of [output_net [lindex $loads 0]]]
  }
  if {[llength $loads] != 1} {
    error "cts: $port feeds [llength $loads] cells, not one clock multiplexer"
  }
  return [list [lindex $loads 0] $port_buffers]
}
lassign [clock_mux core_clk] core_mux core_port_buffers
lassign [clock_mux adc_fclk] adc_mux adc_port_buffers
set clock_cells [concat [list $core_mux $adc_mux] $core_port_buffers $adc_port_buffers]
foreach {mux port y} [list \
    $core_mux core_clk [expr {[$core yMax] - ($CLOCK_MUX_ROW + 1) * $row_height}] \
    $adc_mux adc_fclk [expr {[$core yMin] + $CLOCK_MUX_ROW * $row_height}]] {
  set pin_x [[[$block findBTerm $port] getBBox] xCenter]
  $mux setLocation [expr {$pin_x - [[$mux getMaster] getWidth] / 2}] $y
  $mux setPlacementStatus PLACED
}
set core_root [output_net $core_mux]
set adc_root [output_net $adc_mux]

# The port buffers, the multiplexers and the clock trees take SLVT cells, which
# layout bars elsewhere. Some 700 cells, under 2% of the lane, take about 55 ps
# off the core_clk insertion at the slow corner.
set db [ord::get_db]
foreach cell $clock_cells {
  set name [[$cell getMaster] getName]
  set twin [$db findMaster [regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_$CLOCK_VT]]
  if {$twin eq "NULL"} {
    error "cts: $name has no $CLOCK_VT twin"
  }
  $cell setDoNotTouch 0
  $cell swapMaster $twin
}
detailed_placement

# ADC FISHBONE
# The adc_fclk registers (capture row, FIFO write side and the write-side reset)
# lie in a strip along the south edge. A spine runs east-west through the middle of
# the strip from one buffer at its centre, and ribs branch off it at equal pitch.
# Every register hangs on the rib nearest in x, so all capture flops see the same
# spine, one rib buffer and a short rib wire. Buffers and nets take different
# names, because a netlist cannot hold a cell and a wire of one name.
set sinks {}
foreach iterm [$adc_root getITerms] {
  if {[$iterm isInputSignal]} { lappend sinks $iterm }
}
set x_low [$core xMax]
set x_high [$core xMin]
set y_low [$core yMax]
set y_high [$core yMin]
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x_low [expr {min($x_low, [$box xCenter])}]
  set x_high [expr {max($x_high, [$box xCenter])}]
  set y_low [expr {min($y_low, [$box yMin])}]
  set y_high [expr {max($y_high, [$box yMin])}]
}
set spine_y [expr {[$core yMin] + round(double(($y_low + $y_high) / 2 - [$core yMin]) / $row_height) * $row_height}]
set pitch [expr {round($ADC_RIB_PITCH * $dbu)}]
set rib_count [expr {max(2, round(double($x_high - $x_low) / $pitch))}]
set rib_step [expr {double($x_high - $x_low) / $rib_count}]

set spine_master [$db findMaster $ADC_SPINE_BUFFER]
set rib_master [$db findMaster $ADC_RIB_BUFFER]
set spine_x [[[$block findBTerm adc_fclk] getBBox] xCenter]
set spine [odb::dbInst_create $block $spine_master clk_adc_spine_buffer]
set spine_net [odb::dbNet_create $block clk_adc_spine]
[$spine findITerm A] connect $adc_root
[$spine findITerm Y] connect $spine_net
$spine setLocation [expr {$spine_x - [$spine_master getWidth] / 2}] $spine_y
$spine setPlacementStatus PLACED
set fishbone [list [$spine getName]]
set rib_nets {}
for {set rib 0} {$rib < $rib_count} {incr rib} {
  set x [expr {round($x_low + ($rib + 0.5) * $rib_step)}]
  set buffer [odb::dbInst_create $block $rib_master clk_adc_rib_buffer_$rib]
  set net [odb::dbNet_create $block clk_adc_rib_$rib]
  [$buffer findITerm A] connect $spine_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - [$rib_master getWidth] / 2}] $spine_y
  $buffer setPlacementStatus PLACED
  lappend fishbone [$buffer getName]
  lappend rib_nets $net
}
foreach iterm $sinks {
  set x [[[$iterm getInst] getBBox] xCenter]
  set rib [expr {min($rib_count - 1, max(0, int(($x - $x_low) / $rib_step)))}]
  $iterm disconnect
  $iterm connect [lindex $rib_nets $rib]
}
set rib_loads [lmap net $rib_nets {expr {[llength [$net getITerms]] - 1}}]
puts [format "cts: adc_fclk fishbone at y %.3f, %d ribs of %d to %d loads" \
  [expr {double($spine_y) / $dbu}] $rib_count [tcl::mathfunc::min {*}$rib_loads] [tcl::mathfunc::max {*}$rib_loads]]

global_connect
detailed_placement
set_dont_touch [get_cells $fishbone]

# TREES
# The trees are built in this session alone, on clocks defined where each tree
# starts: core_clk at the output of its multiplexer, so that the short net from the
# pin gets no buffers, and each gate on a rib (the clock gates of the FIFO entries)
# at its output, so that the fishbone above it stays as drawn. The next session
# reads the constraints again.
read_constraints $::env(SDC_FILE)
set core_period [get_property [get_clocks core_clk] period]
set adc_period [get_property [get_clocks adc_fclk] period]
delete_clock [all_clocks]
set core_pin [get_pins -of_objects [get_nets [$core_root getName]] -filter "direction == output"]
create_clock -name core_tree -period $core_period $core_pin
set gate_index 0
foreach net $rib_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set gate_pin [get_pins -of_objects [get_nets [[output_net $inst] getName]] -filter "direction == output"]
      create_clock -name adc_gate_$gate_index -period $adc_period $gate_pin
      incr gate_index
    }
  }
}
puts "cts: core_clk tree from [get_full_name $core_pin], $gate_index gated adc_fclk branches"
estimate_parasitics -placement
unset_dont_use [concat $CLOCK_ROOT_BUFFER $CLOCK_BUFFERS]
clock_tree_synthesis -root_buf $CLOCK_ROOT_BUFFER -buf_list $CLOCK_BUFFERS -max_skew $CTS_MAX_SKEW \
  -max_slew $CTS_MAX_SLEW -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER
global_connect
detailed_placement
set_dont_use $DONT_USE_CELLS

# ADC BALANCE
# The FIFO entries take their clock through a clock gate and its tree, about
# 100 ps after the registers that hang on a rib directly. Each rib's direct
# registers are put behind a chain of delay buffers, one stage at a time on
# every rib, until their mean arrival is within ADC_BALANCE_TOLERANCE of the
# gated registers'. The fishbone is then balanced along the capture row and the
# FIFO write side alike.
delete_clock [all_clocks]
create_clock -name adc_balance -period $adc_period [get_pins -of_objects [get_nets [$adc_root getName]] -filter "direction == output"]
set_propagated_clock [all_clocks]
set balance_scene [get_name [lindex [sta::scenes] 0]]
proc rib_arrivals {rib_nets scene} {
  set direct {}
  set gated {}
  foreach pin [all_registers -clock adc_balance -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set late [lindex [clock_arrival $pin $scene adc_balance] 1]
    if {$net in $rib_nets || [string match clk_adc_delay_* [$net getName]]} {
      lappend direct $late
    } elseif {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      lappend gated $late
    }
  }
  return [list [mean $direct] [mean $gated]]
}
set delay_buffers {}
set tails $rib_nets
for {set stage 0} {1} {incr stage} {
  estimate_parasitics -placement
  lassign [rib_arrivals $rib_nets $balance_scene] direct gated
  puts [format "cts: adc_fclk direct registers at %.1f ps, gated registers at %.1f ps" $direct $gated]
  if {$gated - $direct <= $ADC_BALANCE_TOLERANCE} { break }
  if {$stage == $ADC_BALANCE_STAGES} {
    error [format "cts: adc_fclk registers still %.1f ps apart after %d delay stages" [expr {$gated - $direct}] $stage]
  }
  set next_tails {}
  foreach tail $tails rib_buffer [lrange $fishbone 1 end] {
    set loads {}
    foreach iterm [$tail getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend loads [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    if {[llength $loads] == 0} {
      lappend next_tails $tail
      continue
    }
    set rib [lsearch $tails $tail]
    set box [[$block findInst $rib_buffer] getBBox]
    set buffer [insert_buffer -buffer_cell $ADC_RIB_BUFFER -load_pins $loads -buffer_name clk_adc_delay_${rib}_$stage \
      -net_name clk_adc_delay_${rib}_${stage}_net \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]]
    set inst [$block findInst [get_full_name $buffer]]
    lappend delay_buffers $inst
    lappend next_tails [output_net $inst]
  }
  set tails $next_tails
}
puts "cts: [llength $delay_buffers] adc_fclk delay buffers"
detailed_placement
set_dont_touch [get_cells [concat [lmap cell $clock_cells {$cell getName}] [lmap cell $delay_buffers {$cell getName}]]]
check_placement -verbose
check_supplies

write_db $results/4_1_clock_tree.odb
