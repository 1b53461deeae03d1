source [file join [file dirname [info script]] platform.tcl]
set results $::env(RESULTS_DIR)
set abstract_dir $::env(ABSTRACT_DIR)
set corner $::env(CORNERS)
file mkdir $abstract_dir

read_db $results/$::env(ABSTRACT_SOURCE).odb

# CONSTRAINTS WITHOUT DRIVING CELLS
# A driving cell on the clock port would be counted into every arc of the model, and
# the top adds its own drivers.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set kept {}
set dropping 0
foreach line [split $text \n] {
  if {$dropping || [regexp {^\s*set_driving_cell\M} $line]} {
    set dropping [string match {*\\} [string trimright $line]]
    continue
  }
  lappend kept $line
}
set copy $abstract_dir/mlse_lane_$corner.sdc
set sink [open $copy w]
puts $sink [join $kept \n]
close $sink
read_sdc $copy
estimate_parasitics -placement

write_timing_model -library_name mlse_lane_$corner -cell_name mlse_lane $abstract_dir/mlse_lane_$corner.lib
