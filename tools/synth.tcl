# ARGUMENTS
# Called from tools/synth.mk as: gatesyn tools/synth.tcl key value ...
set arg [dict create setup {} threads 4 params {} blackboxes {} lefs {} rc {} dont_use {} clock_roots {}]
foreach {key value} $argv {
    dict set arg $key $value
}
foreach key {top files sdc libs out} {
    if {![dict exists $arg $key]} {
        error "synth.tcl: missing argument '$key'"
    }
}
set top [dict get $arg top]
set out [dict get $arg out]
file mkdir $out

set_thread_count [dict get $arg threads]

# LIBRARIES
# The first Liberty file sets the units (ps, fF), so the kit comes before any macro view.
read_liberty {*}[dict get $arg libs]
set_dont_use [dict get $arg dont_use]

if {[llength [dict get $arg lefs]]} {
    read_lef {*}[dict get $arg lefs]
}
if {[dict get $arg rc] ne ""} {
    flow_source [dict get $arg rc]
}

# DESIGN
set read_options [list -top $top]
foreach param [dict get $arg params] {
    lappend read_options -parameter $param
}
foreach box [dict get $arg blackboxes] {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}[dict get $arg files]

# Registers stay as written and store the RTL value, so that the register-level
# comparisons against the RTL pair every flip-flop by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_gates -where_needed

# CLOCK ROOTS
# Each clock multiplexer is kept as written. Flattened into the logic around it,
# it gets an inverted copy of its output for the falling-edge registers behind
# it, which then become rising-edge cells on one shared inverter, off the
# balanced tree and without the falling-edge scan twin that layout swaps in.
foreach root [dict get $arg clock_roots] {
    set cells [get_cells -quiet $root]
    if {![llength $cells]} {
        error "synth.tcl: no instance matches the clock root '$root'"
    }
    set_dont_touch $cells
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [dict get $arg sdc]

# SYNTHESIS
# A probe may source its own settings here (argument 'setup'); the flow gives none.
if {[dict get $arg setup] ne ""} {
    source [dict get $arg setup]
}
file delete -force $out/stages
synthesize -stages $out/stages

# REGISTER EDGES
# all_registers sorts registers by the edge of their cell, so it cannot see a
# rising-edge cell behind an inverter. The edge is read instead from the tag
# that each register name keeps from the RTL ($_DFF_N_ and the like).
set channel [open $out/falling_edge.txt w]
set falling 0
set misfits 0
foreach cell [get_cells *] {
    set name [get_name $cell]
    if {![regexp {\$_[A-Z]*DFF[A-Z]*_([NP])} $name -> edge]} {
        continue
    }
    set master [get_property $cell ref_name]
    set falling_cell [regexp {^S?DFFL} $master]
    if {$edge eq "N"} {
        incr falling
        puts $channel "$master $name"
    }
    if {($edge eq "N") != $falling_cell} {
        puts $channel "$master $name wrong edge"
        incr misfits
    }
}
close $channel

# NETLIST
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt
report_check_types > $out/design_rules.txt

# Worst setup slack by capturing clock, then at outputs and at macro inputs, by the
# layout estimate of synthesis with ideal clocks.
proc worst_slack_of {pins} {
    set worst 1e30
    foreach pin $pins {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    if {$worst >= 1e29} {
        return "untimed"
    }
    return [format %.1f $worst]
}

set channel [open $out/slack.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends {}
    foreach cell [all_registers -clock $name -cells] {
        if {[get_property $cell is_macro]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin name] ni {CLK SETN RESETN}} {
                lappend ends $pin
            }
        }
    }
    puts $channel [format "%-20s %s" $name [worst_slack_of $ends]]
}
puts $channel [format "%-20s %s" outputs [worst_slack_of [all_outputs]]]
set macro_inputs {}
foreach cell [get_cells * -filter "is_macro == true"] {
    lappend macro_inputs {*}[get_pins -of_objects $cell -filter "direction == input"]
}
puts $channel [format "%-20s %s" macro_inputs [worst_slack_of $macro_inputs]]
close $channel

# CELL COUNTS
# Buffers, inverters used as buffers and tie cells are left out of the logic count,
# because placement rebuilds buffer trees and ties.
set total 0
set registers 0
set buffers 0
set ties 0
set slvt 0
set macros 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match TIE* $master]} {
        incr ties
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        incr registers
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set standard [expr {$total - $macros}]
set channel [open $out/summary.txt w]
puts $channel [format "cells_total         %d" $total]
puts $channel [format "cells_logic         %d" [expr {$standard - $buffers - $ties}]]
puts $channel [format "cells_buffer        %d" $buffers]
puts $channel [format "cells_tie           %d" $ties]
puts $channel [format "cells_register      %d" $registers]
puts $channel [format "cells_register_fall %d" $falling]
puts $channel [format "cells_macro         %d" $macros]
puts $channel [format "cells_slvt          %d" $slvt]
puts $channel [format "slvt_share_pct      %.1f" [expr {$standard ? 100.0 * $slvt / $standard : 0.0}]]
puts $channel [format "area_cells_um2      %.1f" $area]
puts $channel [format "area_macros_um2     %.1f" $macro_area]
close $channel

if {$misfits} {
    error "synth.tcl: $misfits registers are mapped to a cell of the other clock edge, see $out/falling_edge.txt"
}
