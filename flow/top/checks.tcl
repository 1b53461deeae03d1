# MACROS
# Lanes stand fixed in R0 above the port buffer band, SRAMs fixed in R0 or MY in the
# strip, all inside the die, on the manufacturing grid and clear of each other.
proc check_top_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set lane_top 0
  set lane_y [expr {[$die yMin] + round($::ADC_BUFFER_BAND * [$block getDbUnitsPerMicron])}]
  set macros {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      error "check_top_macros: $name is not fixed"
    }
    if {![$die contains [$box getBox]]} {
      error "check_top_macros: $name lies outside the die"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      error "check_top_macros: $name is off the manufacturing grid"
    }
    if {$master eq $::LANE_MASTER} {
      if {[$inst getOrient] ne "R0" || [$box yMin] != $lane_y} {
        error "check_top_macros: $name is not in R0 above the port buffer band"
      }
      set lane_top [expr {max($lane_top, [$box yMax])}]
    } elseif {$master eq $::SRAM_MASTER} {
      if {[$inst getOrient] ni {R0 MY}} {
        error "check_top_macros: $name is turned to [$inst getOrient]"
      }
    } else {
      error "check_top_macros: $name is a block of unknown kind ($master)"
    }
    lappend macros $inst
  }
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $::SRAM_MASTER && [[$inst getBBox] yMin] < $lane_top} {
      error "check_top_macros: [$inst getName] is below the strip"
    }
    foreach other $macros {
      if {$other ne $inst && [[[$inst getBBox] getBox] overlaps [[$other getBBox] getBox]]} {
        error "check_top_macros: [$inst getName] overlaps [$other getName]"
      }
    }
  }
  puts "check_top_macros: [llength $macros] macros"
}

# UNCONSTRAINED ENDPOINTS
# Left out, and counted:
# - a scan_out port that a lane drives from a pin without timing arcs, whose
#   chain the lane's view does not carry yet (stitched after its placement);
# - a port that is the source of a clock (cfg_clk_out), which is no data end;
# - a pin without a check of its own that a set_max_delay bounds (the lanes'
#   reset pins), where the bound shows in the report.
# Every other endpoint without a constraint fails.
proc check_top_endpoints {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set stated 0
  set summary -1
  set open_chains 0
  set clock_sources 0
  set bounded 0
  set failing {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} { continue }
    if {[regexp {There are (\d+) unconstrained endpoints} $line -> count]} {
      set stated $count
    } elseif {[regexp {STA-9764\] check_setup: (\d+) unconstrained endpoint} $line -> count]} {
      set summary $count
    } elseif {[regexp {^\s+(\S+)$} $line -> endpoint]} {
      if {$endpoint in $clock_ports} {
        incr clock_sources
        continue
      }
      if {[regexp {^scan_out\[\d+\]$} $endpoint]} {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $endpoint]] -filter "direction == output"]
        if {[llength $drivers] == 1 && [string match u_lane_* [get_full_name $drivers]] \
            && [llength [get_timing_edges -to $drivers]] == 0} {
          incr open_chains
          continue
        }
      }
      set pins [get_pins -quiet $endpoint]
      if {[llength $pins] == 1} {
        sta::redirect_string_begin
        report_checks -to $pins -format end
        if {[regexp {\((MET|VIOLATED)\)} [sta::redirect_string_end]]} {
          incr bounded
          continue
        }
      }
      lappend failing $endpoint
    } else {
      error "check_top_endpoints: unread line: $line"
    }
  }
  if {$summary >= 0 && $summary != $stated} {
    error "check_top_endpoints: the count of unconstrained endpoints is stated as $stated and $summary"
  }
  set listed [expr {$open_chains + $clock_sources + $bounded + [llength $failing]}]
  if {$stated != $listed} {
    error "check_top_endpoints: $stated unconstrained endpoints stated, $listed listed"
  }
  puts "check_top_endpoints: left out $open_chains scan outputs of unstitched lane chains,\
    $clock_sources clock source ports, $bounded pins bounded by set_max_delay"
  if {[llength $failing] > 0} {
    error "check_top_endpoints: [llength $failing] unconstrained endpoints, such as [join [lrange $failing 0 4] {, }]"
  }
}

# MODES
# func takes the scenes of the platform's corners. shift gets a scene of its own
# at each corner, on the same libraries. Reading a mode again, as after the clock
# tree, replaces its constraints. A name in the constraints that matches nothing
# is an error.
proc read_modes {} {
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
  # The shift scenes exist only once the shift mode does. The port budgets of
  # the constraints look up the clock arrival in every scene, so the modes are
  # read a second time when the scenes are new.
  set failed [catch {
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
  } message]
  foreach query $queries {
    rename $query {}
    rename strict_$query $query
  }
  if {$failed} {
    error "constraints: $message"
  }
  set_mode func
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

# SCAN CHAINS
# Each chain of the list runs from its scan_in port through the flops in the
# listed order to its scan_out port, with only buffers and pairs of inverters
# between them, and every scan flop of the design is listed once.
proc scan_source {net} {
  set inverted 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list "" $inverted] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x} $master -> kind]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
    if {$kind eq "INV"} { set inverted [expr {!$inverted}] }
    set net [[$inst findITerm A] getNet]
  }
}
proc check_scan_chains {list_path} {
  set block [ord::get_db_block]
  set handle [open $list_path]
  set lines [split [read $handle] \n]
  close $handle
  set listed [dict create]
  set faults {}
  set previous ""
  set chain ""
  set lasts [dict create]
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    if {[llength [split $line \t]] != 4} {
      error "check_scan_chains: unread line: $line"
    }
    lassign [split $line \t] line_chain position name
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    if {$inst eq "NULL"} {
      lappend faults "$name is not in the design"
      continue
    }
    dict set listed [$inst getName] 1
    if {$line_chain ne $chain} {
      set chain $line_chain
      set expected "scan_in\[$chain\]"
    } else {
      set expected "[$previous getName]/QN"
    }
    lassign [scan_source [[$inst findITerm SI] getNet]] found inverted
    if {$found ne $expected || $inverted} {
      lappend faults "chain $chain position $position takes SI from $found, not $expected"
    }
    set previous $inst
    dict set lasts $chain $inst
  }
  dict for {chain inst} $lasts {
    lassign [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] found inverted
    if {$found ne "[$inst getName]/QN" || $inverted} {
      lappend faults "scan_out\[$chain\] comes from $found, not [$inst getName]/QN"
    }
  }
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $listed [$inst getName]]
        && ![regexp {^spare_\d+_\d+_\d+$} [$inst getName]]} {
      lappend faults "[$inst getName] is not listed"
    }
  }
  if {[dict size $lasts] == 0} {
    error "check_scan_chains: no chains in $list_path"
  }
  if {[llength $faults] > 0} {
    error "check_scan_chains: [llength $faults] faults, such as [join [lrange $faults 0 2] {; }]"
  }
  puts "check_scan_chains: [dict size $lasts] chains, [dict size $listed] flops, as listed"
}
