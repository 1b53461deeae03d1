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

set report [required_env CHECK_REPORT]
file mkdir [file dirname $report]
file delete -force $report

# DESIGN
# One corner a session, as sign-off times it.
foreach file [required_env CHECK_LIBS] {
  read_liberty [required_file $file]
}
read_verilog [required_file [required_env CHECK_NETLIST]]
link_design [required_env CHECK_TOP]
read_spef [required_file [required_env CHECK_SPEF]]

# CONSTRAINTS
# The markers bound the lines that the reader of the log judges: any warning
# between them fails the check.
puts "CHECK read_sdc begin"
read_sdc [required_file [required_env CHECK_SDC]]
puts "CHECK read_sdc end"

# ENDPOINTS
# check_setup also lists an endpoint that has no timing check of its own, such
# as a pin of a block's timing view that only set_max_delay -to bounds, and the
# port that a forwarded clock is defined on. The first has a required time and
# the second is a clock, so both are written apart. Anything else is open.
check_setup -verbose -unconstrained_endpoints > $report.check_setup
set source [open $report.check_setup]
set listed [split [read $source] \n]
close $source
set clock_sources {}
foreach clock [all_clocks] {
  foreach object [get_property $clock sources] {
    lappend clock_sources [get_full_name $object]
  }
}
set sink [open $report.endpoints w]
foreach line $listed {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $name]} continue
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    puts $sink "unread $name"
  } elseif {$name in $clock_sources} {
    puts $sink "clock_source $name"
  } elseif {[string is double -strict [set slack [get_property $object slack_max]]] && abs($slack) < 1e20} {
    puts $sink "bounded $name [format %.3f $slack]"
  } else {
    puts $sink "open $name"
  }
}
close $sink

# SLACK
set sink [open $report w]
foreach {name side} {setup max hold min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  puts $sink "slack $name [format %.4f $slack]"
}
close $sink
report_checks -path_delay max -digits 3 -fields {slew cap} > $report.setup_path
report_checks -path_delay min -digits 3 -fields {slew cap} > $report.hold_path
puts "CHECK done"
