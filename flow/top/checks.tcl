# MACROS
# Lanes stand fixed in R0 on the south edge, SRAMs fixed in R0 or MY in the
# strip, all inside the die, on the manufacturing grid and clear of each other.
proc check_top_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set lane_top 0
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
      if {[$inst getOrient] ne "R0" || [$box yMin] != [$die yMin]} {
        error "check_top_macros: $name is not in R0 on the south edge"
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
