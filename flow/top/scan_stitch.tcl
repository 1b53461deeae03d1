set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [$block findNet $SCAN_ENABLE_PORT]

# SCAN FLOPS
# Swapped flops are those whose SI is still parked on the enable. Timed placement
# may have buffered the enable already, so a net counts as the enable when buffers
# and inverters alone lead back to it.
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
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set si [$inst findITerm SI]
  if {![on_scan_enable [$si getNet]]} {
    error "scan_stitch: [$inst getName] is stitched already"
  }
  set box [$inst getBBox]
  lappend flops [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set chain_count [llength $SCAN_CHAINS]
if {[llength $flops] < $chain_count} {
  error "scan_stitch: [llength $flops] scan flops for $chain_count chains"
}

# ORDER BY LOCATION
# The flops are split by x into one run per chain, west to east. Each chain goes
# out from the centre of the die along the lower half of its run and comes back
# along the upper half, in columns, so that both its ends face the scan ports.
set flops [lsort -integer -index 1 $flops]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set column [expr {round($SCAN_COLUMN_WIDTH * $dbu)}]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set first [expr {$index * [llength $flops] / $chain_count}]
  set last [expr {($index + 1) * [llength $flops] / $chain_count - 1}]
  set run [lrange $flops $first $last]
  set ys [lsort -integer [lmap flop $run {lindex $flop 2}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set west_of_centre [expr {[lindex $run end 1] <= $centre}]
  set out {}
  set back {}
  foreach flop $run {
    lassign $flop name x y
    set distance [expr {$west_of_centre ? -$x : $x}]
    set key [expr {$distance / $column}]
    if {$y < $middle} {
      lappend out [list $name $key [expr {$key % 2 ? -$y : $y}]]
    } else {
      lappend back [list $name $key [expr {$key % 2 ? $y : -$y}]]
    }
  }
  # Out: near to far. Back: far to near.
  set out [lsort -integer -index 1 [lsort -integer -index 2 $out]]
  set back [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $back]]
  lappend chains [concat [lmap flop $out {lindex $flop 0}] [lmap flop $back {lindex $flop 0}]]
}

# STITCH
# ASAP7's scan flops have QN only, so every stage inverts the shifted bit.
set list_lines {}
foreach port_index $SCAN_CHAINS names $chains {
  set scan_in [$block findBTerm "scan_in\[$port_index\]"]
  set scan_out [$block findBTerm "scan_out\[$port_index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no ports for chain $port_index"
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
    lappend list_lines [format "%d\t%d\t%s\t%s" $port_index $position $name [[$inst getMaster] getName]]
    incr position
  }
  if {[scan_excluded $name]} {
    error "scan_stitch: chain $port_index ends on $name, a synchronizer stage"
  }

  # The tie that held scan_out low goes, and the port moves onto the last QN.
  set old [$scan_out getNet]
  foreach iterm [$old getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] == 1} {
      odb::dbInst_destroy $driver
    } else {
      error "scan_stitch: scan_out\[$port_index\] has a load or driver other than its tie buffer: [$driver getName]"
    }
  }
  $scan_out disconnect
  $scan_out connect $previous
  odb::dbNet_destroy $old
  puts [format "scan_stitch: chain %d of %d flops, %s to %s" $port_index [llength $names] [lindex $names 0] $name]
}

# Repeaters of the enable that drove only parked SI pins are left without loads.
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
puts "scan_stitch: $removed idle repeaters of the enable removed"
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [on_scan_enable [[$inst findITerm SI] getNet]]} {
    error "scan_stitch: [$inst getName] is left out of the chains"
  }
}

# CHAINS AS STITCHED
# The clock-tree stage reads this list back and writes the final one.
set list_file [open $results/scan_chains_placed.tsv w]
puts $list_file [join $list_lines \n]
close $list_file
