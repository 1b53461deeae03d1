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

# LIBERTY
set corner_tags {slow SS typical TT fast FF}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set corner_libraries [dict create]
foreach corner $corners {
  set libraries_before [lmap library [get_libs -quiet *] {get_name $library}]
  set tag [dict get $corner_tags $corner]
  foreach vt $ASAP7_USE_VT {
    set files [list \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz]
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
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
# The platform's clock wire values are about 2.7 times M5, where the trees are built.
set_wire_rc -clock -layer M5

set_dont_use $DONT_USE_CELLS
