# STRICT CONSTRAINTS
# While the SDC is read, an object query that finds nothing stops the run, where the
# timer would only warn and drop the constraint.
proc read_constraints {file} {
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
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename strict_$query $query
  }
  if {$failed} {
    error "constraints: $message"
  }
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
