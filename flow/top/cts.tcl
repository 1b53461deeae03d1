source [file join [file dirname [info script]] platform.tcl]
set flow_dir [file dirname [info script]]
source [file join $flow_dir .. lane checks.tcl]
source $flow_dir/checks.tcl
source $flow_dir/report_clock.tcl
source $flow_dir/balance.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports

read_db $results/3_place.odb
read_modes
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
if {[info exists ::env(PRE_CTS_TCL)]} {
  source $::env(PRE_CTS_TCL)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::dbu}] }

# CLOCK ROOT
# The root is the scan multiplexer that drives the lanes' core_clk pins. It is
# moved under the core_clk port, where every branch starts.
set lane_pins {}
for {set index 0} {$index < $LANE_COUNT} {incr index} {
  lappend lane_pins [[$block findInst [format $LANE_INSTANCE_FORMAT $index]] findITerm core_clk]
}
set root_net [[lindex $lane_pins 0] getNet]
foreach iterm $lane_pins {
  if {[$iterm getNet] ne $root_net} {
    error "cts: the lanes' core_clk pins are not on one net"
  }
}
set root ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} { set root [$iterm getInst] }
}
if {$root eq ""} {
  error "cts: the core clock root net [$root_net getName] has no driver"
}
# The port's own buffer stands between the port and the root.
set port_net [[$block findBTerm core_clk] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} { set port_buffer [$iterm getInst] }
}
if {$port_buffer eq "" || [llength [$port_net getITerms]] != 1} {
  error "cts: the core_clk port does not drive one port buffer"
}
set from_port 0
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq [[$port_buffer findITerm Y] getNet]} {
    set from_port 1
  }
}
if {!$from_port} {
  error "cts: [$root getName] does not take the core_clk port through its buffer"
}
# The port buffer and the root gate take the fastest threshold, since their
# delay counts into every register's insertion.
foreach inst [list $port_buffer $root] {
  set fast [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_$CLOCK_ROOT_VT]
  set fast_master [[ord::get_db] findMaster $fast]
  if {$fast_master eq "NULL"} {
    error "cts: no cell $fast for the clock root"
  }
  set touched [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $fast_master
  $inst setDoNotTouch $touched
}
set port_box [[$block findBTerm core_clk] getBBox]
set root_x [expr {[$port_box xCenter] - [[$root getMaster] getWidth] / 2}]
set root_y [expr {[[$block getCoreArea] yMax] - 2 * [[$root getMaster] getHeight]}]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
puts "cts: clock root [$root getName] ([[$root getMaster] getName]) under the core_clk port"

# CHANNELS
# The channel blockages kept logic out of the channels during placement. They are
# taken off for the branch buffers.
set lane_top [[[$block findInst [format $LANE_INSTANCE_FORMAT 0]] getBBox] yMax]
set removed 0
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] <= $lane_top} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != $LANE_COUNT - 1} {
  error "cts: $removed channel blockages found for [expr {$LANE_COUNT - 1}] channels"
}

# H-TREE
# Each branch point stands at the centre of the channel in the middle of its
# lanes, so a buffer there drives two equal branches: the row's middle channel
# first, then the middle of each half, then the channel of each lane pair. Every
# lane pin sees the same buffers and the same length of wire. The lanes' scan_clk
# pins get a second tree of the same shape a little lower in the channels.
proc channel_centre {west} {
  set block [ord::get_db_block]
  set west_box [[$block findInst [format $::LANE_INSTANCE_FORMAT $west]] getBBox]
  set east_box [[$block findInst [format $::LANE_INSTANCE_FORMAT [expr {$west + 1}]]] getBBox]
  return [microns [expr {([$west_box xMax] + [$east_box xMin]) / 2}]]
}
proc htree_branch {pin prefix y first last level} {
  if {$first == $last} {
    return [format $::LANE_INSTANCE_FORMAT $first]/$pin
  }
  set middle [expr {$first + ($last - $first + 1) / 2}]
  set loads [list [htree_branch $pin $prefix $y $first [expr {$middle - 1}] [expr {$level + 1}]] \
    [htree_branch $pin $prefix $y $middle $last [expr {$level + 1}]]]
  set name ${prefix}_${level}_[expr {$middle - 1}]
  set buffer [insert_buffer -buffer_cell $::HTREE_BUFFER -load_pins $loads \
    -location [list [channel_centre [expr {$middle - 1}]] $y] -buffer_name $name -net_name ${name}_net]
  lappend ::htree_buffers [get_full_name $buffer]
  return [get_full_name $buffer]/A
}
if {$LANE_COUNT & ($LANE_COUNT - 1)} {
  error "cts: an H-tree needs a power of two lanes, not $LANE_COUNT"
}
set htree_buffers {}
set htree_y [microns [expr {$lane_top - round($HTREE_DEPTH * $dbu)}]]
htree_branch core_clk clk_htree $htree_y 0 [expr {$LANE_COUNT - 1}] 1
set scan_htree_y [microns [expr {$lane_top - round($SCAN_HTREE_DEPTH * $dbu)}]]
htree_branch scan_clk clk_scan_htree $scan_htree_y 0 [expr {$LANE_COUNT - 1}] 1
puts "cts: H-trees of [llength $htree_buffers] buffers at y $htree_y and $scan_htree_y: [join $htree_buffers {, }]"

# The repairs after the tree builder would otherwise put small buffers on the
# long trunks, which slows the lane branch by some 70 ps.
proc driven_nets {names} {
  set nets {}
  foreach name $names {
    lappend nets [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
  }
  return $nets
}
foreach net [driven_nets $htree_buffers] {
  $net setDoNotTouch 1
}

# STRIP AND CFG_CLK BRANCHES
# The SRAM clock pins stay off the tree builder's macro tree and are hung on the
# register tree afterwards. The strip's registers get a root buffer of their own.
# The clock gate of cfg_clk stays on the root net, so that its branch runs beside
# the strip's and both can be delayed to the lanes.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $SRAM_MASTER} {
    set iterm [$inst findITerm $SRAM_CLOCK_PIN]
    if {[$iterm getNet] ne $root_net} {
      error "cts: [$inst getName] is not clocked from the core root"
    }
    $iterm disconnect
    lappend sram_clocks $iterm
  }
}
set clock_gate ""
set strip_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} { continue }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {$clock_gate ne ""} {
      error "cts: two clock gates on the core root, [$clock_gate getName] and [$inst getName]"
    }
    set clock_gate $inst
  } elseif {[$inst getName] ni $htree_buffers} {
    lappend strip_loads [$inst getName]/[[$iterm getMTerm] getName]
  }
}
if {$clock_gate eq ""} {
  error "cts: no clock gate on the core root"
}
set port_x [microns [$port_box xCenter]]
set strip_buffer [insert_buffer -buffer_cell $CLOCK_ROOT_BUFFER -load_pins $strip_loads \
  -location [list $port_x [microns $root_y]] -buffer_name clk_strip_root -net_name clk_strip]
set strip_net [[[$block findInst [get_full_name $strip_buffer]] findITerm Y] getNet]
set cfg_net [[$clock_gate findITerm GCLK] getNet]

# STRIP H-TREE
# The strip spans the die, so a tree built from its centre alone grows many
# levels to reach its ends. The strip's registers are therefore split by lane
# pair and reached through an H of the same shape as the lanes': a buffer above
# the channel between the pairs of each half, then one above the channel of each
# pair. The tree builder then builds the leaves of each pair's quarter.
set strip_y [microns [expr {[[$block getCoreArea] yMax] - round($STRIP_HTREE_DEPTH * $dbu)}]]
set pair_loads [dict create]
foreach pin $strip_loads {
  set box [[$block findInst [file dirname $pin]] getBBox]
  set pair 0
  for {set west 1} {$west < $LANE_COUNT - 1} {incr west 2} {
    if {[microns [$box xCenter]] > [channel_centre $west]} { set pair [expr {($west + 1) / 2}] }
  }
  dict lappend pair_loads $pair $pin
}
set strip_htree {}
proc strip_branch {first last level} {
  if {$first == $last} {
    set name clk_strip_htree_${level}_[expr {2 * $first}]
    set buffer [insert_buffer -buffer_cell $::HTREE_BUFFER -load_pins [dict get $::pair_loads $first] \
      -location [list [channel_centre [expr {2 * $first}]] $::strip_y] -buffer_name $name -net_name ${name}_net]
  } else {
    set middle [expr {$first + ($last - $first + 1) / 2}]
    set loads [list [strip_branch $first [expr {$middle - 1}] [expr {$level + 1}]] \
      [strip_branch $middle $last [expr {$level + 1}]]]
    set name clk_strip_htree_${level}_[expr {2 * $middle - 1}]
    set buffer [insert_buffer -buffer_cell $::HTREE_BUFFER -load_pins $loads \
      -location [list [channel_centre [expr {2 * $middle - 1}]] $::strip_y] -buffer_name $name -net_name ${name}_net]
  }
  lappend ::strip_htree [get_full_name $buffer]
  return [get_full_name $buffer]/A
}
set pairs [expr {$LANE_COUNT / 2}]
strip_branch 0 [expr {$pairs / 2 - 1}] 2
strip_branch [expr {$pairs / 2}] [expr {$pairs - 1}] 2
set quarter_nets {}
foreach name $strip_htree {
  set net [[[$block findInst $name] findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      lappend quarter_nets [$net getName]
      break
    }
  }
}
if {[llength $quarter_nets] != $pairs} {
  error "cts: [llength $quarter_nets] strip nets with registers for $pairs lane pairs"
}
puts "cts: strip H-tree of [llength $strip_htree] buffers at y $strip_y, leaves on [join $quarter_nets {, }]"
foreach net [driven_nets $strip_htree] {
  if {[$net getName] ni $quarter_nets} { $net setDoNotTouch 1 }
}

# The cfg_clk_out port leaves the gate's net here and is joined at the leaf level
# of the cfg_clk tree once that is built. The port buffer of the placement goes,
# since the chain of buffers below takes its place.
set cfg_port [$block findBTerm cfg_clk_out]
set port_net [$cfg_port getNet]
if {$port_net ne $cfg_net} {
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [llength [$port_net getITerms]] != 1 || ![regexp {^BUFx} [[$driver getMaster] getName]] \
      || [[$driver findITerm A] getNet] ne $cfg_net} {
    error "cts: cfg_clk_out is neither on the clock gate's net nor behind one buffer on it"
  }
  $cfg_port disconnect
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $port_net
} else {
  $cfg_port disconnect
}

# ROOT BUFFER
# The multiplexer is a weak gate. A buffer after it drives the three branch
# heads, so that a delay buffer put ahead of one branch hardly moves the others.
insert_buffer -buffer_cell $CLOCK_ROOT_BUFFER -net [$root_net getName] \
  -location [list [expr {$port_x - 2.0}] [microns $root_y]] -buffer_name clk_root -net_name clk_root_net
detailed_placement
foreach name [concat $htree_buffers $strip_htree] {
  [$block findInst $name] setPlacementStatus FIRM
}

# CHANNEL KEEP-OUTS
# From here on the channels hold the H-tree buffers alone. The repairs of this
# stage and of the later ones legalize their new cells into free sites, and the
# free rows beside the branch buffers lie closest to the trunks. Each channel is
# therefore closed again by hard blockages over everything but the FIRM branch
# buffers: slabs between the buffer rows and pieces beside each buffer. The
# final stage takes them off before the fill.
proc close_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tap_width [[[ord::get_db] findMaster $::TAP_CELL_NAME] getWidth]
  set row_halo [expr {round($::ROW_HALO_X * $dbu)}]
  set buffers {}
  foreach name [concat $::htree_buffers $::strip_htree] {
    set box [[$block findInst $name] getBBox]
    lappend buffers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set count 0
  for {set index 0} {$index < $::LANE_COUNT - 1} {incr index} {
    set west [[$block findInst [format $::LANE_INSTANCE_FORMAT $index]] getBBox]
    set east [[$block findInst [format $::LANE_INSTANCE_FORMAT [expr {$index + 1}]]] getBBox]
    set x0 [expr {[$west xMax] + $row_halo + $tap_width}]
    set x1 [expr {[$east xMin] - $row_halo - $tap_width}]
    set y [expr {max([$west yMin], [$east yMin])}]
    set top [expr {min([$west yMax], [$east yMax])}]
    set inside {}
    foreach box $buffers {
      lassign $box bx0 by0 bx1 by1
      if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y && $by0 < $top} {
        lappend inside $box
      }
    }
    if {[llength $inside] == 0} {
      error "cts: no branch buffer in the channel east of [format $::LANE_INSTANCE_FORMAT $index]"
    }
    set pieces {}
    foreach box [lsort -integer -index 1 $inside] {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $y} {
        error "cts: branch buffers overlap in the channel east of [format $::LANE_INSTANCE_FORMAT $index]"
      }
      if {$by0 > $y} { lappend pieces [list $x0 $y $x1 $by0] }
      if {$bx0 > $x0} { lappend pieces [list $x0 $by0 $bx0 $by1] }
      if {$bx1 < $x1} { lappend pieces [list $bx1 $by0 $x1 $by1] }
      set y $by1
    }
    if {$y < $top} { lappend pieces [list $x0 $y $x1 $top] }
    foreach piece $pieces {
      odb::dbBlockage_create $block {*}$piece
      incr count
    }
  }
  return $count
}
puts "cts: [close_channels] blockages close the channels around their branch buffers"

# CLOCK TREE
# A hook may add options of the tree builder, as a list in cts_options.
estimate_parasitics -placement
set cts_options [expr {[info exists ::cts_options] ? $::cts_options : {}}]
clock_tree_synthesis -clk_nets [concat $quarter_nets [list [$cfg_net getName]]] \
  -root_buf $CLOCK_ROOT_BUFFER -buf_list $CLOCK_BUFFERS \
  -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER {*}$cts_options

# LEAF NETS
# The nets of a branch's tree that drive register clock pins, with the place of
# their driver.
proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$inst getMaster] isSequential]} {
        incr registers
      }
    }
    if {$registers > 0} {
      set box [$driver getBBox]
      lappend leaves [list $net [$box xCenter] [$box yCenter]]
    }
  }
  if {[llength $leaves] == 0} {
    error "cts: no leaf nets below [$net getName]"
  }
  return $leaves
}
proc nearest_leaf {leaves x y} {
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# SRAM CLOCKS
set strip_leaves [leaf_nets $strip_net]
foreach iterm $sram_clocks {
  set box [$iterm getBBox]
  $iterm connect [nearest_leaf $strip_leaves [$box xCenter] [$box yCenter]]
}

# SCAN ORDER
source $flow_dir/scan_reorder.tcl

# CFG_CLK_OUT
# A chain of buffers from the leaf level of the cfg_clk tree drives the port.
# In shift the port is a scan_clk output whose hold counts from the mean
# register clock, so the chain has as many stages as that check needs.
set cfg_leaves [leaf_nets $cfg_net]
set net [nearest_leaf $cfg_leaves [$port_box xCenter] [$port_box yCenter]]
set out_buffers {}
for {set stage 0} {$stage < $CFG_OUT_STAGES} {incr stage} {
  set out_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $CFG_OUT_BUFFER] clk_cfg_out_$stage]
  [$out_buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clk_cfg_out_${stage}_net]
  [$out_buffer findITerm Y] connect $net
  $out_buffer setLocation [expr {[$port_box xCenter] + (4 + 2 * $stage) * [[$out_buffer getMaster] getWidth]}] $root_y
  $out_buffer setPlacementStatus PLACED
  lappend out_buffers [$out_buffer getName]
}
$cfg_port connect $net
global_connect
detailed_placement

# PROPAGATED CLOCKS
# Port budgets count from the tree from here on, so the modes are read again.
set ::clock_tree_built 1
read_modes

# BALANCE ON A GLOBAL ROUTE
# The placement estimate prices the long trunks of the H-trees far above their
# routes (by some 100 ps at SS), which misleads both the balance and the repair.
# Both therefore work on a global route here. The route stage routes afresh.
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GLOBAL_ROUTE_ADJUSTMENT
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -congestion_report_file $reports/4_cts_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
set balance_corner [lindex $corners 0]
set root_location [list $port_x [microns $root_y]]
puts "cts: branch arrivals before balancing (ps): [branch_arrivals $balance_corner]"
lassign [balance_branches $balance_corner $root_location {estimate_parasitics -global_routing}] arrivals added removed
puts "cts: $added delay buffers added, $removed removed, branch arrivals (ps): $arrivals"
lassign [balance_scan_tree $balance_corner $root_location {estimate_parasitics -global_routing}] scan core added
puts "cts: $added delay buffers ahead of the scan H-tree, scan_clk at the lanes' scan_clk pins $scan ps, at their core_clk pins $core ps"
set_dont_touch [get_cells [concat $htree_buffers $strip_htree $out_buffers [delay_buffers]]]

# TIMING REPAIR
repair_timing -setup -setup_margin $GLOBAL_ROUTE_SETUP_MARGIN
if {[info exists ::env(HOLD_REPAIR_TCL)]} {
  source $::env(HOLD_REPAIR_TCL)
} else {
  repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
}
detailed_placement
global_route -end_incremental
check_placement -verbose

# CHECKS
check_top_macros
check_supplies
check_top_endpoints

# REPORT
source $flow_dir/report_area.tcl
source $flow_dir/report_timing.tcl
estimate_parasitics -global_routing
set report [open $reports/4_cts.rpt w]
puts $report [area_summary]
puts $report [timing_summary $report_groups]
puts $report [clock_summary $corners]
puts $report "delay_buffers [llength [delay_buffers]]"
close $report
puts [read [open $reports/4_cts.rpt]]
report_checks -path_group core_clk -format full_clock_expanded -scenes slow > $reports/4_cts_core_clk.rpt
report_checks -path_group core_clk -path_delay min -format full_clock_expanded -scenes fast > $reports/4_cts_core_clk_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_drv.rpt

write_db $results/4_cts.odb
write_def $results/4_cts.def
if {[info exists ::env(POST_CTS_TCL)]} {
  source $::env(POST_CTS_TCL)
}
