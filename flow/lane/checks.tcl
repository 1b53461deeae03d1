# STRICT CONSTRAINTS
# While the SDC is read, an object query that finds nothing stops the run, where the
# timer would only warn and drop the constraint.
proc strictly {script} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set result [strict_QUERY {*}$args]
      if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "QUERY $args matches nothing"
      }
      return $result
    }]
  }
  set failed [catch {uplevel 1 $script} message]
  foreach query $queries {
    rename $query {}
    rename strict_$query $query
  }
  if {$failed} {
    error "constraints: $message"
  }
}

proc read_constraints {file} {
  strictly [list read_sdc $file]
}

# MODES
# func takes the scenes of the corners, and shift gets a scene of its own at each
# corner on the same libraries. The port budgets look up the clock arrival in every
# scene, so the modes are read a second time when the shift scenes are new. Reading
# them again, as after the clock tree, replaces the constraints.
proc read_modes {} {
  strictly {
    set passes 1
    for {set pass 0} {$pass < $passes} {incr pass} {
      read_sdc -mode func $::env(SDC_FILE)
      read_sdc -mode shift $::env(SHIFT_SDC_FILE)
      set scenes [lmap scene [sta::scenes] {$scene name}]
      foreach corner $::corners {
        if {"shift_$corner" ni $scenes} {
          define_scene shift_$corner -mode shift -liberty [dict get $::corner_libraries $corner]
          set passes 2
        }
      }
    }
  }
  set_mode func
  set ::scenes [concat $::corners [lmap corner $::corners {string cat shift_ $corner}]]
}

# UNCONSTRAINED ENDPOINTS
proc check_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set stated 0
  set failing {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} { continue }
    if {[regexp {(\d+) unconstrained endpoint} $line -> count]} {
      set stated [expr {max($stated, $count)}]
    } elseif {[regexp {^\s+(\S+)$} $line -> endpoint]} {
      lappend failing $endpoint
    } else {
      error "check_endpoints: unread line: $line"
    }
  }
  if {$stated != [llength $failing]} {
    error "check_endpoints: $stated unconstrained endpoints stated, [llength $failing] listed"
  }
  if {[llength $failing] > 0} {
    error "check_endpoints: [llength $failing] unconstrained endpoints, such as [join [lrange $failing 0 4] {, }]"
  }
  puts "check_endpoints: every endpoint is constrained"
}

# MACROS
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      error "check_macros: $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "check_macros: $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      error "check_macros: $name is turned to [$inst getOrient]"
    }
    foreach other $macros {
      if {$other ne $inst && [$box overlaps [$other getBBox]]} {
        error "check_macros: $name overlaps [$other getName]"
      }
    }
  }
  puts "check_macros: [llength $macros] macros"
}

# SUPPLIES
proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "check_supplies: [llength $open] supply pins open, such as [join [lrange $open 0 4] {, }]"
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [llength [$net getSWires]] == 0} {
      error "check_supplies: $name has no grid or no pin"
    }
  }
  puts "check_supplies: every supply pin is on its net"
}

# ROUTING VIOLATIONS
# The count of the router's violation report. A missing report is an error.
proc drc_count {file} {
  if {![file exists $file]} {
    error "drc_count: no report $file"
  }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# GLOBAL ROUTE WITHOUT OVERFLOW
# The router writes its congestion report only when gcell edges overflow, so a
# report that holds any entry fails. A later route would write the markers of an
# earlier one into its own report, so these are removed before each route.
proc global_route_checked {report args} {
  set block [ord::get_db_block]
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  file delete $report
  global_route {*}$args -congestion_report_file $report
  if {![file exists $report]} {
    puts "global_route_checked: no gcell edge overflows"
    return
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  if {$count > 0} {
    error "global_route_checked: $count gcell edges overflow, see $report"
  }
  error "global_route_checked: $report holds no entry that can be read"
}
