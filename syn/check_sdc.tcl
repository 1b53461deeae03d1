# INPUTS
foreach name {CHECK_LIBS CHECK_NETLIST CHECK_TOP CHECK_SDC CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_sdc: $name is not set"
        exit 2
    }
}
set out $::env(CHECK_OUT)
file mkdir $out

# DESIGN
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# CONSTRAINTS
# The timer only warns about a query that finds nothing and drops the line, so
# the queries are made strict while the file is read.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query lenient_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [lenient_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "QUERY $args matches nothing"
        }
        return $found
    }]
}
set failed [catch {read_sdc $::env(CHECK_SDC)} message]
foreach query $queries {
    rename $query {}
    rename lenient_$query $query
}
if {$failed} {
    puts "check_sdc: FAIL reading $::env(CHECK_SDC): $message"
    exit 1
}

# SETUP CHECKS
set setup_report $out/check_setup.txt
check_setup -verbose > $setup_report
set channel [open $setup_report]
set lines [split [read $channel] \n]
close $channel

# A forwarded clock leaves through an output port that is a clock source, not a
# data endpoint. Scan outputs are open until the chains are stitched in layout.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set unstitched_patterns {}
if {[info exists ::env(CHECK_UNSTITCHED)]} {
    set unstitched_patterns $::env(CHECK_UNSTITCHED)
}
proc unstitched {name} {
    foreach pattern $::unstitched_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set problems {}
set undelayed {}
set unbounded {}
set unstitched_count 0
set heading ""
foreach line $lines {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> heading]} {
        if {![regexp {^(input ports? missing set_input_delay|output ports? missing set_output_delay|unconstrained endpoints?)$} $heading]} {
            lappend problems $line
        }
        continue
    }
    if {[regexp {^\s+(\S+)$} $line -> name] && $heading ne ""} {
        if {[string match "input port*missing set_input_delay" $heading]} {
            lappend undelayed $name
        } elseif {[string match "output port*" $heading] || [string match "unconstrained endpoint*" $heading]} {
            if {$name in $clock_ports} {
                continue
            }
            if {[string match "unconstrained endpoint*" $heading]} {
                if {[unstitched $name]} {
                    incr unstitched_count
                } else {
                    lappend unbounded $name
                }
                continue
            }
            lappend problems "$heading: $name"
        } else {
            lappend problems "$heading: $name"
        }
        continue
    }
    lappend problems "unread line: $line"
}

# INPUTS WITHOUT A DELAY
# Such an input passes if its paths are bounded (set_max_delay on an
# asynchronous input) or if case analysis leaves it no path at all.
proc report_text {file args} {
    report_checks {*}$args -format end > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}
foreach port $undelayed {
    set bounded [report_text $out/from_$port.txt -from [get_ports $port]]
    if {[regexp {\((MET|VIOLATED)\)} $bounded]} {
        continue
    }
    set open [report_text $out/from_$port.open.txt -from [get_ports $port] -unconstrained]
    if {[regexp {No paths found} $open]} {
        continue
    }
    lappend problems "input without delay or bound: $port"
}

# ENDPOINTS WITHOUT A CHECK
# check_setup also lists a pin without a timing check (such as the reset pin of
# a black box) that a set_max_delay -to bounds. It passes if the bound shows.
set bounded_count 0
foreach name $unbounded {
    set objects [get_pins -quiet $name]
    if {[llength $objects] == 0} {
        set objects [get_ports -quiet $name]
    }
    set report $out/to_[string map {/ _} $name].txt
    if {[llength $objects] && [regexp {\((MET|VIOLATED)\)} [report_text $report -to $objects]]} {
        incr bounded_count
        continue
    }
    lappend problems "unconstrained endpoint: $name"
}

# SLACK BY CLOCK
# Ideal clocks and no wire load: a check of the constraints, not a timing result.
set slack_report $out/slack.txt
report_checks -path_delay min_max -group_path_count 1 -format end > $slack_report

# VERDICT
set verdict $out/verdict.txt
set channel [open $verdict w]
if {[llength $problems]} {
    puts $channel "FAIL [llength $problems] problems"
    foreach problem $problems {
        puts $channel "  $problem"
    }
} else {
    puts $channel "PASS"
}
puts $channel "left out until the scan chains are stitched: $unstitched_count"
puts $channel "endpoints without a check that set_max_delay bounds: $bounded_count"
close $channel
if {[llength $problems]} {
    puts "check_sdc: FAIL $::env(CHECK_SDC) on $::env(CHECK_NETLIST), see $verdict"
    foreach problem [lrange $problems 0 9] {
        puts "  $problem"
    }
    exit 1
}
puts "check_sdc: PASS $::env(CHECK_SDC) on $::env(CHECK_NETLIST)"
