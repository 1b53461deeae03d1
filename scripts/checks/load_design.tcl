proc required_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return [string trim $::env($name)]
}

proc required_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing input: $path"
  }
  return $path
}

# Times are printed in ps, the unit of the ASAP7 Liberty and of the SDC.
proc sta_ps {seconds} {
  expr {$seconds * 1e12}
}

# The last line of every report, which the summary reads: PASS, FAIL, or
# NOT_MEASURED where the layout cannot give the figure yet.
proc finish_check {key misses {verdict ""}} {
  if {$verdict eq ""} {
    set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
  }
  set detail [expr {[llength $misses] ? [join $misses "; "] : "all limits met"}]
  if {$::estimate_note ne ""} {
    append detail " (estimate: placed layout)"
  }
  set line "RESULT $key $verdict $detail"
  set report [open $::check_report a]
  puts $report $line
  close $report
  puts $line
  if {$verdict ne "PASS"} {
    exit 1
  }
}

set check_top [required_env CHECK_TOP]
set check_corner [required_env CHECK_CORNER]
set check_mode [required_env CHECK_MODE]
set check_stage [required_env CHECK_STAGE]
if {$check_stage ni {routed placed}} {
  error "CHECK_STAGE is $check_stage, not routed or placed"
}
set check_report [required_env CHECK_REPORT]
file mkdir [file dirname $check_report]
file delete -force $check_report

# LIBERTY
# One corner a session, because with several a generated clock's latency
# mixes them.
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}
foreach file [required_env CHECK_LIBS] {
  read_liberty [required_file $file]
}

# NETLISTS
foreach file [required_env CHECK_NETLISTS] {
  read_verilog [required_file $file]
}
link_design $check_top

# A cell without a timing view is linked as a black box and would time as a
# break in its paths. Only the kit's tap, filler and decap cells may be one.
set black_boxes {}
foreach instance [get_cells -hierarchical -quiet *] {
  if {[get_property $instance is_hierarchical]} continue
  if {[get_property $instance liberty_cell] ni {"" NULL}} continue
  set master [get_property $instance ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  dict incr black_boxes $master
}
if {[dict size $black_boxes]} {
  error "cells without a timing view: $black_boxes"
}

# PARASITICS
# Every copy of a hardened block reads the block's own SPEF under its path.
read_spef [required_file [required_env CHECK_SPEF]]
set check_blocks [expr {[info exists ::env(CHECK_BLOCKS)] ? [string trim $::env(CHECK_BLOCKS)] : ""}]
if {$check_blocks ne ""} {
  set block_spef [required_file [required_env CHECK_BLOCK_SPEF]]
}
foreach instance $check_blocks {
  if {[get_cells -quiet $instance] eq ""} {
    error "no instance $instance in $check_top"
  }
  read_spef -path $instance $block_spef
}

# CONSTRAINTS
# Routed layouts have their trees, and the SDC propagates the clocks. Placed
# layouts are timed with ideal clocks.
set ::clock_tree_built [expr {$check_stage eq "routed"}]
read_sdc [required_file [required_env CHECK_SDC]]
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "the Liberty time unit is not 1 ps"
}

# BLOCK CONSTRAINTS
# Mode settings and exceptions inside a block, from its own SDC, under each
# copy of it. Every named section must be there.
set block_notes {}
if {[info exists ::env(CHECK_BLOCK_SDC)] && $::env(CHECK_BLOCK_SDC) ne ""} {
  set sections [split [required_env CHECK_BLOCK_SECTIONS] ,]
  set source [open [required_file $::env(CHECK_BLOCK_SDC)]]
  set lines [split [read $source] \n]
  close $source
  set found {}
  set inside 0
  set block_text {}
  foreach line $lines {
    if {[regexp {^# ([A-Z0-9_ ]+)$} $line -> title]} {
      set inside [expr {$title in $sections}]
      if {$inside} { lappend found $title }
      continue
    }
    if {$inside} { lappend block_text $line }
  }
  foreach section $sections {
    if {$section ni $found} {
      error "$::env(CHECK_BLOCK_SDC) has no section $section"
    }
  }

  # Every object that the sections name must exist in every copy.
  rename get_cells block_get_cells
  proc get_cells {args} {
    set found [block_get_cells {*}$args]
    if {![llength $found]} {
      error "the block constraint get_cells $args matches nothing under $::block_instance"
    }
    return $found
  }

  # A port of the block stands for the cell pins that its net reaches inside
  # the copy, because the timer keeps no value or clock on a hierarchical pin.
  rename get_ports block_get_ports
  proc get_ports {patterns} {
    current_instance
    set found {}
    foreach pattern $patterns {
      set ports [get_pins -quiet $::block_instance/$pattern]
      if {![llength $ports]} {
        error "the block constraint get_ports $pattern matches no pin of $::block_instance"
      }
      foreach port $ports {
        foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $port]]] {
          if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend found $pin
            dict set ::block_port_of [get_full_name $pin] [get_property $port name]
          }
        }
      }
    }
    current_instance $::block_instance
    if {![llength $found]} {
      error "the block constraint get_ports $patterns reaches no cell under $::block_instance"
    }
    return $found
  }

  # Case settings are gathered over every copy and set together, since each
  # one makes the timer search the whole design again.
  set block_cases {}
  set block_port_of {}
  rename set_case_analysis block_set_case_analysis
  proc set_case_analysis {value pins} {
    lappend ::block_cases $value $pins
  }

  foreach ::block_instance $check_blocks {
    current_instance $::block_instance
    eval [join $block_text \n]
    current_instance
  }
  foreach command {get_cells get_ports set_case_analysis} {
    rename $command {}
    rename block_$command $command
  }

  # A block's value must agree with a constant of the level. Where the level
  # runs a clock into the pin instead, the block's setting stands and is
  # listed, because the block's own timing was closed with it.
  foreach {value pins} $block_cases {
    foreach pin $pins {
      set level_value [sta::pin_sim_logic_value $pin]
      if {$level_value in {0 1} && $level_value != $value} {
        error "[get_full_name $pin] is $level_value in $check_top, and its block sets $value"
      }
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      if {[llength $clocks]} {
        set port [dict get $block_port_of [get_full_name $pin]]
        dict lappend block_notes "$port carries [join [lsort -unique $clocks]] in $check_top and is held at $value in the block" \
          [get_full_name $pin]
      }
    }
  }
  foreach {value pins} $block_cases {
    set_case_analysis $value $pins
  }
  dict for {note pins} $block_notes {
    puts "block setting over the level: $note at [llength $pins] pins, such as [lindex $pins 0]"
  }
}

set estimate_note ""
if {$check_stage eq "placed"} {
  set estimate_note "ESTIMATE: placed layout, wires estimated from placement, ideal clocks"
}
puts "loaded $check_top, $check_mode mode, $check_corner corner, stage $check_stage"
