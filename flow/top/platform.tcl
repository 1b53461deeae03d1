source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# LEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $ASAP7_USE_VT {
  set tag [string index $vt 0]
  if {$vt eq "SLVT"} { set tag SL }
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$SRAM_MASTER.lef
read_lef $::env(LANE_LEF)

# LIBERTY
# The SRAM has a typical view only, which stands in at every corner. With more
# than one corner each gets a run-time copy under a library name of its own,
# since the timer takes one library name only once.
proc sram_view {corner corners} {
  set view $::platform_dir/lib/NLDM/$::SRAM_MASTER.lib
  if {[llength $corners] == 1} {
    return $view
  }
  set folder $::env(RESULTS_DIR)/views
  file mkdir $folder
  set source [open $view]
  set text [read $source]
  close $source
  set copy $folder/${::SRAM_MASTER}_$corner.lib
  set sink [open $copy w]
  puts -nonewline $sink [regsub "library\\($::SRAM_MASTER\\)" $text "library(${::SRAM_MASTER}_$corner)"]
  close $sink
  return $copy
}
set corner_tags {slow SS typical TT fast FF}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set corner_libraries [dict create]
foreach corner $corners {
  set libraries_before [lmap library [get_libs -quiet *] {get_name $library}]
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt $ASAP7_USE_VT {
    lappend files \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  }
  set lane_lib_var LANE_LIB_[string toupper $corner]
  if {![info exists ::env($lane_lib_var)]} {
    error "platform: $lane_lib_var is not set, so the lane has no $corner view"
  }
  lappend files [sram_view $corner $corners] $::env($lane_lib_var)
  foreach file $files {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $file
    } else {
      read_liberty $file
    }
  }
  set libraries {}
  foreach library [get_libs *] {
    if {[get_name $library] ni $libraries_before} { lappend libraries [get_name $library] }
  }
  dict set corner_libraries $corner $libraries
}
suppress_message STA 1212

# PARASITICS
source $platform_dir/setRC.tcl
# The kit's LEF gives M8 and M9 no resistance, which stops the drop analysis.
# The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance $M8_RESISTANCE
set_layer_rc -layer M9 -resistance $M9_RESISTANCE
set_wire_rc -clock -layer M5

set_dont_use $DONT_USE_CELLS
