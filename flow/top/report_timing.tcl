# Worst and total negative slack by clock, in ps. A clock without a timed path
# is an error, not a zero.
proc timing_summary {clocks} {
  set lines {}
  foreach clock $clocks {
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -path_group $clock -path_delay $delay -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        error "report_timing: no $kind paths in group $clock"
      }
      set worst [get_property [lindex $paths 0] slack]
      set total 0.0
      foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} { set total [expr {$total + $slack}] }
      }
      lappend lines [format "%s_%s_wns_ps %.1f" $clock $kind $worst]
      lappend lines [format "%s_%s_tns_ps %.1f" $clock $kind $total]
      lappend lines [format "%s_%s_endpoints %d" $clock $kind [llength $paths]]
    }
  }
  return [join $lines \n]
}
