set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# SCAN FLOPS
# A swapped flop still has its scan input parked on the enable, perhaps through
# buffers that placement added.
proc repeater {inst} {
  return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}
proc on_scan_enable {net} {
  while {$net ne $::scan_enable} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![repeater $driver]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  if {![on_scan_enable [[$inst findITerm SI] getNet]]} {
    error "scan_stitch: [$inst getName] is stitched already"
  }
  lappend scan_flops [$inst getName]
}
if {[llength $scan_flops] == 0} {
  error "scan_stitch: no scan flops"
}

# CLOCK DOMAINS
# The timer tells each flop's clock and edge through the clock multiplexers and any
# inverter, so a falling-edge flop is found whether it is an SDFL or an SDFH behind
# an inverted clock.
proc flop_names {registers} {
  set names {}
  foreach register $registers {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
  }
  return $names
}
set domain [dict create]
set falling [dict create]
foreach clock [lsort -unique $SCAN_CHAIN_CLOCKS] {
  foreach name [flop_names [all_registers -clock $clock -edge_triggered]] {
    if {[dict exists $domain $name]} {
      error "scan_stitch: $name is clocked by both [dict get $domain $name] and $clock"
    }
    dict set domain $name $clock
  }
  foreach name [flop_names [all_registers -fall_clock $clock -edge_triggered]] {
    dict set falling $name 1
  }
}
foreach name $scan_flops {
  if {![dict exists $domain $name]} {
    error "scan_stitch: $name is clocked by none of $SCAN_CHAIN_CLOCKS"
  }
}

# ORDER BY LOCATION
# Flops are taken row by row, each row in the opposite direction to the one before.
proc location {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list $name [$box xCenter] [$box yMin]]
}
proc serpentine {flops north_first} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [lindex $flop 2] $flop
  }
  set order {}
  set east 0
  set ys [lsort -integer [dict keys $rows]]
  if {$north_first} { set ys [lreverse $ys] }
  foreach y $ys {
    set row [lsort -integer -index 1 [dict get $rows $y]]
    if {$east} { set row [lreverse $row] }
    lappend order {*}[lmap flop $row {lindex $flop 0}]
    set east [expr {!$east}]
  }
  return $order
}

# The scan ports are on the north edge. The chains of a clock split its flops by x
# into strips, one per chain. Each chain goes south along the west half of its
# strip and comes back north along the east half. A chain that holds falling-edge
# flops, all of them in the capture rows, takes these first and then the rest row
# by row from the south, so that no rising-to-falling link shifts twice in one
# cycle.
set chains [dict create]
foreach clock [lsort -unique $SCAN_CHAIN_CLOCKS] {
  set indices [lsearch -all -exact $SCAN_CHAIN_CLOCKS $clock]
  set rising {}
  set falling_flops {}
  dict for {name flop_clock} $domain {
    if {$flop_clock ne $clock} { continue }
    if {[dict exists $falling $name]} {
      lappend falling_flops [location $name]
    } else {
      lappend rising [location $name]
    }
  }
  if {[llength $falling_flops] > 0 && [llength $indices] > 1} {
    error "scan_stitch: $clock has falling-edge flops and more than one chain"
  }
  set rising [lsort -integer -index 1 $rising]
  set count [llength $indices]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $rising] / $count}]
    set last [expr {($part + 1) * [llength $rising] / $count - 1}]
    set strip [lrange $rising $first $last]
    if {[llength $falling_flops] > 0} {
      set order [concat [serpentine $falling_flops 0] [serpentine $strip 0]]
    } else {
      set middle [lindex $strip [expr {[llength $strip] / 2}] 1]
      set west {}
      set east {}
      foreach flop $strip {
        if {[lindex $flop 1] < $middle} { lappend west $flop } else { lappend east $flop }
      }
      set order [concat [serpentine $west 1] [serpentine $east 0]]
    }
    dict set chains [lindex $indices $part] $order
  }
}

# STITCH
# ASAP7's scan flops have QN only, so every stage inverts the shifted bit. The
# buffer that held each scan_out low now drives it from the chain's last flop.
set ties {}
set list_lines {}
foreach index [lsort -integer [dict keys $chains]] {
  set names [dict get $chains $index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no ports for chain $index"
  }
  set previous [$scan_in getNet]
  set position 0
  foreach name $names {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "${name}_scan_qn"]
    }
    set previous [$qn getNet]
    set edge [expr {[dict exists $falling $name] ? "fall" : "rise"}]
    lappend list_lines [format "%d\t%d\t%s\t%s\t%s\t%s" $index $position $name [[$inst getMaster] getName] \
      [dict get $domain $name] $edge]
    incr position
  }
  foreach pattern $SCAN_KEEP_PATTERNS {
    if {[string match $pattern $name]} {
      error "scan_stitch: chain $index ends on $name, a synchronizer stage"
    }
  }

  set out_net [$scan_out getNet]
  set out_buffer ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set out_buffer [$iterm getInst] }
  }
  if {$out_buffer eq "" || ![repeater $out_buffer] || [llength [$out_net getITerms]] != 1} {
    error "scan_stitch: scan_out\[$index\] is not driven by a buffer alone"
  }
  set out_input [$out_buffer findITerm A]
  lappend ties [$out_input getNet]
  $out_input disconnect
  $out_input connect $previous
  puts [format "scan_stitch: chain %d of %d flops (%s), %s to %s" $index [llength $names] \
    [dict get $domain $name] [lindex $names 0] $name]
}

# IDLE CELLS
# The tie of the scan outputs and any repeater of the enable that drove only
# parked scan inputs are left without loads.
foreach net [lsort -unique $ties] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![repeater $inst]} { continue }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set found 1
    }
  }
}
puts "scan_stitch: $removed idle repeaters removed"
foreach name $scan_flops {
  if {[on_scan_enable [[[$block findInst $name] findITerm SI] getNet]]} {
    error "scan_stitch: $name is left out of the chains"
  }
}

# CHAIN LIST
set list_file [open $results/3_place_scan_chains.tsv w]
puts $list_file "# Generated by flow/lane/scan_stitch.tcl from [file tail $::env(NETLIST)] and the global placement. Do not edit."
puts $list_file "# Each flop shifts SI to QN inverted, so a chain of odd length delivers the inverse of its scan_in bit."
puts $list_file "# chain\tposition\tinstance\tcell\tclock\tedge"
puts $list_file [join $list_lines \n]
close $list_file
