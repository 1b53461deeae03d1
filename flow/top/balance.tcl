# The core root feeds three branches: the H-tree to the lanes, the strip's
# register tree and the cfg_clk gate. The lanes' registers take their clock at
# the lane pin plus the lane's own latency, from its view. Delay buffers between
# the root net and a branch bring its latest register arrival to that of the
# latest branch, which keeps the largest insertion as low as the lane branch
# allows. Each branch starts at one cell, found by name or kind.
proc branch_first_cells {} {
  set block [ord::get_db_block]
  set firsts [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clk_htree_1_* $name]} {
      dict set firsts lanes [list $inst A]
    } elseif {[string match clk_strip_root* $name]} {
      dict set firsts strip [list $inst A]
    } elseif {[string match ICG* $master]} {
      dict set firsts cfg [list $inst CLK]
    }
  }
  if {[dict size $firsts] != 3} {
    error "balance: branches found: [dict keys $firsts]"
  }
  return $firsts
}

# Delay buffers ahead of a branch, the one at the root net first.
proc branch_chain {first} {
  lassign $first inst pin
  set chain {}
  set iterm [$inst findITerm $pin]
  while 1 {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match clk_delay_* [$driver getName]]} { break }
    set chain [linsert $chain 0 $driver]
    set iterm [$driver findITerm A]
  }
  return $chain
}

proc branch_head {branch} {
  set first [dict get [branch_first_cells] $branch]
  set chain [branch_chain $first]
  if {[llength $chain] > 0} {
    return [[lindex $chain 0] getName]/A
  }
  lassign $first inst pin
  return [$inst getName]/$pin
}

proc branch_arrivals {corner} {
  set block [ord::get_db_block]
  set view $::env(LANE_LIB_[string toupper $corner])
  set lanes {}
  for {set index 0} {$index < $::LANE_COUNT} {incr index} {
    set pin [get_pins [format $::LANE_INSTANCE_FORMAT $index]/core_clk]
    lappend lanes [expr {[lindex [clock_arrival $pin $corner] 1] + \
      [lane_internal_latency $view [get_property $pin slew_max_rise]]}]
  }
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::SRAM_MASTER} {
      lappend srams [lindex [clock_arrival [get_pins [$inst getName]/$::SRAM_CLOCK_PIN] $corner] 1]
    }
  }
  return [dict create \
    lanes [tcl::mathfunc::max {*}$lanes] \
    strip [tcl::mathfunc::max {*}[register_arrivals core_clk $corner] {*}$srams] \
    cfg [tcl::mathfunc::max {*}[register_arrivals cfg_clk $corner]]]
}

# A delay buffer goes, and its load moves onto its input net. Both may be under
# dont_touch, which the database refuses to edit, so that is lifted for the edit.
proc remove_delay_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    set load [$iterm getInst]
    set touched [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm connect $input
    $load setDoNotTouch $touched
  }
  odb::dbNet_destroy $output
}

# The cell behind the new buffer may be under dont_touch, which the insertion
# refuses, so that is lifted for the insertion.
proc add_delay_buffer {branch location} {
  set head [branch_head $branch]
  set cell [[ord::get_db_block] findInst [file dirname $head]]
  set touched [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell $::CLOCK_DELAY_BUFFER -load_pins [list $head] \
    -location $location -buffer_name clk_delay_$branch -net_name clk_delay_${branch}_net]
  $cell setDoNotTouch $touched
  return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

proc arrival_spread {arrivals} {
  set times [dict values $arrivals]
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# Balances at one corner. update is the command that brings the parasitics up
# to date after each change. A buffer ahead of the latest branch goes first, and
# comes back if that widens the spread. Then the earliest branch gets buffers
# until the next one would overshoot by more than it closes. Returns the
# arrivals and the count of buffers added and removed.
proc balance_branches {corner location update} {
  set arrivals [branch_arrivals $corner]
  set added 0
  set removed 0
  set keep {}
  for {set round 0} {$round < $::BALANCE_MAX_BUFFERS} {incr round} {
    set order [lsort -real -stride 2 -index 1 $arrivals]
    lassign [lrange $order 0 1] earliest earliest_time
    lassign [lrange $order end-1 end] latest latest_time
    set spread [expr {$latest_time - $earliest_time}]
    if {$spread < $::BALANCE_TOLERANCE} { break }
    set chain [branch_chain [dict get [branch_first_cells] $latest]]
    if {[llength $chain] > 0 && $latest ni $keep} {
      remove_delay_buffer [lindex $chain 0]
      eval $update
      set next [branch_arrivals $corner]
      if {[arrival_spread $next] >= $spread} {
        add_delay_buffer $latest $location
        eval $update
        lappend keep $latest
        continue
      }
      incr removed
      set arrivals $next
      continue
    }
    set buffer [add_delay_buffer $earliest $location]
    eval $update
    set next [branch_arrivals $corner]
    if {[arrival_spread $next] >= $spread} {
      remove_delay_buffer $buffer
      eval $update
      break
    }
    incr added
    set arrivals $next
  }
  return [list [branch_arrivals $corner] $added $removed]
}

proc delay_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_delay_* [$inst getName]]} { lappend names [$inst getName] }
  }
  return $names
}

# SCAN CLOCK AT THE LANES
# In shift mode a lane takes scan_clk at two pins: at scan_clk from its own
# H-tree, for the ADC side, and at core_clk through the core root, whose gate
# and root buffer make it later. The lane was timed with both pins on one
# clock, so delay buffers ahead of the scan H-tree bring its lane pins to the
# core_clk pins' arrival.
proc scan_pin_arrivals {corner} {
  set arrivals {}
  set_mode shift
  foreach pin {scan_clk core_clk} {
    set lates {}
    for {set index 0} {$index < $::LANE_COUNT} {incr index} {
      set lane_pin [get_pins [format $::LANE_INSTANCE_FORMAT $index]/$pin]
      lappend lates [lindex [clock_arrival $lane_pin shift_$corner scan_clk] 1]
    }
    lappend arrivals [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  }
  set_mode func
  return $arrivals
}

proc scan_tree_head {} {
  set first ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_scan_htree_1_* [$inst getName]]} { set first [list $inst A] }
  }
  if {$first eq ""} {
    error "balance: no scan H-tree root"
  }
  set chain [branch_chain $first]
  if {[llength $chain] > 0} {
    return [[lindex $chain 0] getName]/A
  }
  lassign $first inst pin
  return [$inst getName]/$pin
}

# Returns the scan_clk and core_clk pin arrivals and the count of buffers added.
proc balance_scan_tree {corner location update} {
  lassign [scan_pin_arrivals $corner] scan core
  set added 0
  while {$core - $scan >= $::BALANCE_TOLERANCE && $added < $::BALANCE_MAX_BUFFERS} {
    set head [scan_tree_head]
    set cell [[ord::get_db_block] findInst [file dirname $head]]
    set touched [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $::CLOCK_DELAY_BUFFER -load_pins [list $head] \
      -location $location -buffer_name clk_delay_scan -net_name clk_delay_scan_net]
    $cell setDoNotTouch $touched
    eval $update
    lassign [scan_pin_arrivals $corner] next core
    if {$next - $core > $core - $scan} {
      remove_delay_buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
      eval $update
      break
    }
    set scan $next
    incr added
  }
  return [list $scan $core $added]
}
