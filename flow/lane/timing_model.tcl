source [file join [file dirname [info script]] platform.tcl]
set results $::env(RESULTS_DIR)
set abstract_dir $::env(ABSTRACT_DIR)
set corner $::env(CORNERS)
file mkdir $abstract_dir

read_db $results/$::env(ABSTRACT_SOURCE).odb

# The functional view keeps the lane's own name per corner. The shift view times
# the scan paths on scan_clk, for the top's shift mode.
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set view [expr {$mode eq "func" ? "mlse_lane_$corner" : "mlse_lane_${mode}_$corner"}]
set sdc_file [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]

# CONSTRAINTS WITHOUT DRIVING CELLS
# A driving cell on the clock port would be counted into every arc of the model, and
# the top adds its own drivers.
set source [open $sdc_file]
set text [read $source]
close $source
set kept {}
set dropping 0
foreach line [split $text \n] {
  if {$dropping || [regexp {^\s*set_driving_cell\M} $line]} {
    set dropping [string match {*\\} [string trimright $line]]
    continue
  }
  lappend kept $line
}
set copy $abstract_dir/$view.sdc
set sink [open $copy w]
puts $sink [join $kept \n]
close $sink

# A routed lane is timed on its extracted wires and its clock tree. A placed one
# has ideal clocks and estimated wires.
if {[info exists ::env(ABSTRACT_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $copy
  read_spef $::env(ABSTRACT_SPEF)
} else {
  read_sdc $copy
  estimate_parasitics -placement
}

write_timing_model -library_name $view -cell_name mlse_lane $abstract_dir/$view.lib

# RESET PINS
# The reset pins carry a datapath-only bound (set_max_delay -ignore_clock_latency),
# which a Liberty arc cannot say. The arc just written is the pin's delay to its
# synchronizer plus the recovery time, less the clock's insertion there, so a top
# that bounds the path from its own port would gain the insertion as credit. A
# second view with ideal clocks gives the arc without it, and its reset pins
# replace those of the view.
# In shift, scan_mode holds the synchronizers' clears inactive, so a reset path
# ends at the bypass gate, where no Liberty check can stand, and the shift view
# has no arc at these pins. It takes the arcs of the functional ideal view of the
# same corner, which the functional session writes first: the delay to the
# synchronizer's clear pin and its recovery time, which is longer than the path
# to the bypass gate, so the view is pessimistic there.
set ideal $abstract_dir/mlse_lane_$corner.ideal.lib
if {$mode eq "func"} {
  unset_propagated_clock [all_clocks]
  write_timing_model -library_name $view -cell_name mlse_lane $ideal
} elseif {![file exists $ideal]} {
  error "the functional ideal view $ideal is missing"
}
puts [exec python3 [file join [file dirname [info script]] reset_arcs.py] --view $abstract_dir/$view.lib \
  --ideal $ideal --pins core_rst_n adc_rst_n]
