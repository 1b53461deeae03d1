# Power of a lane layout on the workload's activity, at the typical corner.
# The activity is the set_power_activity file that the sign-off power step
# wrote for an earlier layout of the same netlist. Pins that it does not name
# (new clock and repair buffers) take the activity that the timer propagates.

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  foreach group {INVBUF_%s_TT_nldm_220122 SIMPLE_%s_TT_nldm_211120 AO_%s_TT_nldm_211120 OA_%s_TT_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
read_liberty $lib_dir/fakeram7_128x64.lib
suppress_message STA 1212

read_db $::env(POWER_LAYOUT)
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
source $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# The file sets each pin's transitions per second and duty through the timer's
# own setters. These take transitions per time unit of the constraints.
namespace eval ::so {}
set per_unit [sta::time_ui_sta 1.0]
proc sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * $::per_unit}] -duty $duty
}
proc sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * $::per_unit}] -duty $duty
}
source $::env(POWER_ACTIVITY)

# CLOCK CELLS BEHIND GATES
# The timer gives an unannotated clock cell the full clock activity, also
# behind a clock gate that is mostly off. New cells of the tree take the
# activity of the gate or tree cell above them instead, whose name the
# annotated layout shares.
proc annotated {pin} {
  return [expr {[lindex [get_property $pin activity] 2] eq "user"}]
}
proc upstream_activity {inst} {
  for {set step 0} {$step < 20} {incr step} {
    set input [get_pins -quiet [get_full_name $inst]/A]
    if {[llength $input] == 0} { set input [get_pins -quiet [get_full_name $inst]/CLK] }
    if {[llength $input] == 0} { return {} }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $driver] == 0} { return {} }
    if {[annotated $driver]} {
      return [lrange [get_property $driver activity] 0 1]
    }
    set inst [get_cells -of_objects $driver]
  }
  return {}
}
set copied 0
foreach inst [get_cells -quiet {clkbuf* clk_*}] {
  set output [get_pins -quiet [get_full_name $inst]/Y]
  if {[llength $output] == 0 || [annotated $output]} { continue }
  set activity [upstream_activity $inst]
  if {[llength $activity] != 2} { continue }
  lassign $activity density duty
  foreach pin [get_pins -of_objects $inst -filter "direction != internal"] {
    if {[get_property $pin direction] in {input output}} {
      sta::set_power_pin_activity $pin $density $duty
    }
  }
  incr copied
}
puts "estimate: $copied new clock cells take the activity of the cell above them"

# CLOCK NETWORK ALONE
# With POWER_CLOCK_ONLY=1 every pin off the clock network is held still, so
# that a register's power is what its clock pin alone costs.
if {[info exists ::env(POWER_CLOCK_ONLY)] && $::env(POWER_CLOCK_ONLY)} {
  set still {}
  foreach pin [get_pins -hierarchical *] {
    set name [get_full_name $pin]
    if {[regexp {/(CLK|GCLK)$} $name] || [regexp {^(clkbuf|clk_)} $name]} { continue }
    lappend still $pin
  }
  set_power_activity -pins $still -density 0 -duty 0.5
  set_power_activity -input_ports [all_inputs -no_clocks] -density 0 -duty 0.5
  puts "estimate: [llength $still] pins off the clock network held still"
}

if {![info exists ::env(POWER_OUT)]} { return }
report_power -digits 6
set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set powers [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$powers] \t]
}
close $table
