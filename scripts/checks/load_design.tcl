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

# Exceptions inside a block, from its own SDC, under each copy of it.
if {[info exists ::env(CHECK_BLOCK_SDC)] && $::env(CHECK_BLOCK_SDC) ne ""} {
  set section [required_env CHECK_BLOCK_SECTION]
  set source [open [required_file $::env(CHECK_BLOCK_SDC)]]
  set lines [split [read $source] \n]
  close $source
  set found 0
  set inside 0
  set block_text {}
  foreach line $lines {
    if {[regexp {^# ([A-Z0-9_ ]+)$} $line -> title]} {
      set inside [expr {$title eq $section}]
      if {$inside} { set found 1 }
      continue
    }
    if {$inside} { lappend block_text $line }
  }
  if {!$found} {
    error "$::env(CHECK_BLOCK_SDC) has no section $section"
  }
  # Every object that the section names must exist in every copy.
  rename get_cells block_get_cells
  proc get_cells {args} {
    set found [block_get_cells {*}$args]
    if {![llength $found]} {
      error "the block constraint get_cells $args matches nothing under $::block_instance"
    }
    return $found
  }
  foreach ::block_instance $check_blocks {
    current_instance $::block_instance
    eval [join $block_text \n]
    current_instance
  }
  rename get_cells {}
  rename block_get_cells get_cells
}

set estimate_note ""
if {$check_stage eq "placed"} {
  set estimate_note "ESTIMATE: placed layout, wires estimated from placement, ideal clocks"
}
puts "loaded $check_top, $check_mode mode, $check_corner corner, stage $check_stage"
