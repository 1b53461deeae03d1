source [file join [file dirname [info script]] platform.tcl]
set results $::env(ECO_DIR)
set reports $results/reports
file mkdir $reports

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# OUTPUT HOLD BY SPARE CELLS
# output_hold is set in any cycle with an engine overrun and cleared by the
# synchronous datapath reset. It gates the D inputs of frm_valid and tap_valid:
#   output_hold_next = (overrun | output_hold) & ~reset
#                    = AOI22(overrun_n, output_hold_n, reset, reset)
#   valid_next       = valid_logic & output_hold_n = INV(NAND2(valid_logic, output_hold_n))
# The hold flop is a spare SDFHx1 (QN only), whose SI and SE stay on the tie.
# Only nets that lie on M1 to M4 are tapped, so that rerouting them keeps M5
# and above as they are.
set held_layers {M5 M6 V4 V5}
set overrun_flop {sts_overrun$_DFFE_PP_}
set overrun_n_net _41189_           ;# low in any cycle with an engine overrun
set reset_flop {sts_reset$_SDFF_PP0_} ;# its D is ~datapath_rst_n
set output_flops [dict create frm {u_reassembly.frm_valid$_DFF_P_} tap {u_reassembly.tap_valid$_DFF_P_}]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco_hold: no instance $name" }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco_hold: no net $name" }
  return $net
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} { error "eco_hold: [$inst getName] has no pin $name" }
  return $iterm
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco_hold: net [$net getName] has no driver"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set layers {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      foreach box [$via getBoxes] { lappend layers [[$box getTechLayer] getName] }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc low_layers_only {net} {
  foreach layer [wire_layers $net] {
    if {$layer in $::held_layers} { return 0 }
  }
  return 1
}

# CONNECTION POINTS
# overrun_n must be the net that, through one inverter, sets sts_overrun.
set overrun_n [find_net $overrun_n_net]
set found 0
foreach iterm [$overrun_n getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || ![string match INV* [[$inst getMaster] getName]]} { continue }
  foreach load [[[pin $inst Y] getNet] getITerms] {
    set next [[$load getInst] getName]
    foreach flop_load [[[pin [find_inst $overrun_flop] D] getNet] getITerms] {
      if {[$flop_load isOutputSignal] && [[$flop_load getInst] getName] eq $next} { set found 1 }
    }
  }
}
if {!$found} { error "eco_hold: $overrun_n_net does not set $overrun_flop through an inverter" }

# The reset is any copy of the D net of sts_reset in the buffer tree of the
# datapath reset, the one nearest the hold flop that stays on M1 to M4.
proc reset_copies {net} {
  set copies [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend copies {*}[reset_copies [[pin $inst Y] getNet]]
    }
  }
  return $copies
}
set reset_root [[pin [find_inst $reset_flop] D] getNet]
while {[regexp {^BUF} [[[driver $reset_root] getMaster] getName]]} {
  set reset_root [[pin [driver $reset_root] A] getNet]
}

# SPARE GROUPS
# Cell k of group spare_C_R is spare_C_R_k, in the order of SPARE_GROUP.
proc spare_cell {group master} {
  foreach index [lsearch -all $::SPARE_GROUP $master] {
    set inst [find_inst ${group}_$index]
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set free 0 }
    }
    if {$free && $inst ni $::used} { return $inst }
  }
  return ""
}

proc nearest_group {point masters} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_0$} [$inst getName] -> group]} { continue }
    set cells {}
    foreach master $masters {
      set cell [spare_cell $group $master]
      if {$cell eq "" || $cell in $cells} { set cells {}; break }
      lappend cells $cell
    }
    if {[llength $cells] == 0} { continue }
    set far [distance $point [center $inst]]
    if {$best eq "" || $far < [lindex $best 0]} { set best [list $far $group $cells] }
  }
  if {$best eq ""} { error "eco_hold: no spare group has $masters" }
  lassign $best far group cells
  lappend ::used {*}$cells
  puts [format "eco_hold: %s from %s, %.1f um away" [join [lmap cell $cells {$cell getName}] " "] $group [expr {double($far) / $::dbu}]]
  return $cells
}

set used {}
set inverter INVx1_ASAP7_75t_R
set nand NAND2x1_ASAP7_75t_R
set aoi AOI22x1_ASAP7_75t_R
set flop SDFHx1_ASAP7_75t_R
lassign [nearest_group [center [find_inst $overrun_flop]] [list $flop $aoi]] hold_flop hold_gate

set reset_net ""
foreach copy [reset_copies $reset_root] {
  if {![low_layers_only $copy]} { continue }
  set far [distance [center $hold_gate] [center [driver $copy]]]
  if {$reset_net eq "" || $far < $reset_far} {
    set reset_net $copy
    set reset_far $far
  }
}
if {$reset_net eq ""} { error "eco_hold: no copy of the datapath reset stays on M1 to M4" }
puts "eco_hold: reset from [$reset_net getName], driven by [[driver $reset_net] getName]"

# EDITS
set touched {}
proc touch {net} {
  if {[$net getName] ni $::touched} { lappend ::touched [$net getName] }
}

# Spare gates carry dont_touch, which is lifted for the edit alone.
proc move {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

set hold_next [new_net output_hold_next]
set hold_n [new_net output_hold_n]
move [pin $hold_gate Y] $hold_next
move [pin $hold_flop D] $hold_next
move [pin $hold_flop QN] $hold_n
move [pin $hold_gate A1] $overrun_n
move [pin $hold_gate A2] $hold_n
move [pin $hold_gate B1] $reset_net
move [pin $hold_gate B2] $reset_net

# REPEATERS
# The flag's QN is an x1 output, and the valid registers lie over 100 um
# away, which broke the 320 ps slew limit at the NAND inputs (474 ps at SS).
# The flag therefore reaches them through spare buffers along the way.
set repeaters 2
set buffer BUFx2_ASAP7_75t_R
set far_end {0 0}
dict for {name flop_name} $output_flops {
  lassign [center [find_inst $flop_name]] x y
  set far_end [list [expr {[lindex $far_end 0] + $x / [dict size $output_flops]}] [expr {[lindex $far_end 1] + $y / [dict size $output_flops]}]]
}
lassign [center $hold_flop] start_x start_y
set hold_to_valids $hold_n
for {set step 1} {$step <= $repeaters} {incr step} {
  set fraction [expr {double($step) / ($repeaters + 1)}]
  set point [list [expr {round($start_x + $fraction * ([lindex $far_end 0] - $start_x))}] \
    [expr {round($start_y + $fraction * ([lindex $far_end 1] - $start_y))}]]
  lassign [nearest_group $point [list $buffer]] repeater
  set next [new_net output_hold_n_$step]
  move [pin $repeater A] $hold_to_valids
  move [pin $repeater Y] $next
  set hold_to_valids $next
}

dict for {name flop_name} $output_flops {
  set flop_inst [find_inst $flop_name]
  lassign [nearest_group [center $flop_inst] [list $nand $inverter]] gate inverter_inst
  set logic [[pin $flop_inst D] getNet]
  set held_n [new_net ${name}_valid_held_n]
  set held [new_net ${name}_valid_held]
  move [pin $gate A] $logic
  move [pin $gate B] $hold_to_valids
  move [pin $gate Y] $held_n
  move [pin $inverter_inst A] $held_n
  move [pin $inverter_inst Y] $held
  move [pin $flop_inst D] $held
}

# WIRES OF TOUCHED NETS
# Every touched net loses its wires and is routed again on M1 to M4.
foreach name $touched {
  set net [find_net $name]
  if {![low_layers_only $net]} {
    error "eco_hold: touched net $name has wires on [wire_layers $net]"
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set list [open $results/touched_nets.txt w]
puts $list [join [lsort $touched] \n]
close $list
puts "eco_hold: [llength $touched] touched nets: [lsort $touched]"

write_db $results/eco_edit.odb
write_def $results/eco_edit.def
