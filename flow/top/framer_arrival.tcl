source [file join [file dirname [info script]] platform.tcl]
set flow_dir [file dirname [info script]]
source [file join $flow_dir .. lane checks.tcl]
source $flow_dir/checks.tcl
source $flow_dir/report_clock.tcl
set final $::env(FINAL_DIR)

read_db $final/mlse_top.odb
set ::clock_tree_built 1
read_modes
read_spef $final/mlse_top.spef

# FRAMER OUTPUT REGISTERS
# The core_clk arrival at the framer's output stage, which chip integration
# receives as the reference for the framer's receiving registers.
set pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {[string match u_frm_* [get_full_name $pin]]} { lappend pins $pin }
}
if {[llength $pins] != 8 * 65} {
  error "framer_arrival: [llength $pins] framer output registers, not [expr {8 * 65}]"
}
set report [open $final/framer_arrival.rpt w]
puts $report "corner registers minimum_ps maximum_ps mean_ps"
foreach corner $corners {
  set lates {}
  foreach pin $pins {
    lappend lates [lindex [clock_arrival $pin $corner] 1]
  }
  puts $report [format "%s %d %.1f %.1f %.1f" $corner [llength $lates] [tcl::mathfunc::min {*}$lates] \
    [tcl::mathfunc::max {*}$lates] [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]]
}
close $report
puts [read [open $final/framer_arrival.rpt]]
