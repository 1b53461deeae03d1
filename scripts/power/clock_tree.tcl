# The core_clk tree of a routed layout as built: its cells by level, their
# loads and wires, and the slew at the register clock pins.

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
suppress_message STA 1212
read_db $::env(TREE_LAYOUT)
read_spef $::env(TREE_SPEF)
set ::clock_tree_built 1
source $::env(TREE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  return [expr {double([$wire getLength]) / $::dbu}]
}

# WALK
# From the core_clk port down through buffers, the multiplexer and the clock
# gates. Each driver gets its level (cells between it and the port) and
# whether a clock gate stands above it.
set rows {}
set sinks_by_kind [dict create]
set queue [list [list [[$block findBTerm core_clk] getNet] 0 ungated]]
set seen [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net level gating
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]]} { continue }
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential] && ![string match ICG* $master]} {
      dict incr sinks_by_kind $gating
      continue
    }
    set out [output_net $inst]
    if {$out eq "NULL"} { continue }
    set next_gating $gating
    if {[string match ICG* $master]} { set next_gating gated }
    set loads [expr {[llength [$out getITerms]] - 1}]
    lappend rows [list [$inst getName] $master [expr {$level + 1}] $next_gating $loads [wire_um $out]]
    lappend queue [list $out [expr {$level + 1}] $next_gating]
  }
}

# SUMMARY
puts "clock_tree: [llength $rows] cells below the core_clk port"
set groups [dict create]
foreach row $rows {
  lassign $row name master level gating loads wire
  set kind [regsub {_ASAP7_75t_.*} $master {}]
  set key [format "%d %-7s %-8s" $level $gating $kind]
  dict update groups $key group {
    if {![info exists group]} { set group {0 0 0.0} }
    lassign $group count load_sum wire_sum
    set group [list [incr count] [expr {$load_sum + $loads}] [expr {$wire_sum + $wire}]]
  }
}
puts [format "%-22s %6s %8s %10s" "level gating cell" cells "loads" "wire_um"]
foreach key [lsort [dict keys $groups]] {
  lassign [dict get $groups $key] count load_sum wire_sum
  puts [format "%-22s %6d %8.1f %10.1f" $key $count [expr {double($load_sum) / $count}] $wire_sum]
}
dict for {gating count} $sinks_by_kind {
  puts "clock_tree_registers_$gating $count"
}
set total_wire 0.0
foreach row $rows { set total_wire [expr {$total_wire + [lindex $row 5]}] }
puts [format "clock_tree_wire_um %.1f" $total_wire]

# SLEW AT THE REGISTERS
set slews {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  lappend slews [expr {[get_property $pin slew_max] * 1.0}]
}
set slews [lsort -real $slews]
set count [llength $slews]
puts [format "clock_tree_sink_slew_ps %d pins, median %.1f, 95th %.1f, most %.1f" $count \
  [lindex $slews [expr {$count / 2}]] [lindex $slews [expr {int($count * 0.95)}]] [lindex $slews end]]
