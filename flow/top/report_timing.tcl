# Worst and total negative slack by scene and clock, in ps. A clock without a
# timed path in its scene is an error, not a zero.
proc timing_summary {groups} {
  set lines {}
  foreach {scene clocks} $groups {
    foreach clock $clocks {
      foreach {kind delay} {setup max hold min} {
        set paths [find_timing_paths -scenes $scene -path_group $clock -path_delay $delay -sort_by_slack \
          -group_path_count 100000 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
          error "report_timing: no $kind paths in group $clock of scene $scene"
        }
        set worst [get_property [lindex $paths 0] slack]
        set total 0.0
        foreach path $paths {
          set slack [get_property $path slack]
          if {$slack < 0} { set total [expr {$total + $slack}] }
        }
        lappend lines [format "%s_%s_%s_wns_ps %.1f" $scene $clock $kind $worst]
        lappend lines [format "%s_%s_%s_tns_ps %.1f" $scene $clock $kind $total]
        lappend lines [format "%s_%s_%s_endpoints %d" $scene $clock $kind [llength $paths]]
      }
    }
  }
  return [join $lines \n]
}

# The scenes and clock groups that every stage reports.
set report_groups {
  slow {core_clk cfg_clk cfg_clk_out}
  fast {core_clk cfg_clk cfg_clk_out}
  shift_slow {scan_clk}
  shift_fast {scan_clk}
}
