source [file join [file dirname [info script]] settings.tcl]
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $ASAP7_USE_VT {
  set tag [string index $vt 0]
  if {$vt eq "SLVT"} { set tag SL }
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$SRAM_MASTER.lef
read_lef $::env(LANE_LEF)
read_def $::env(PICTURE_DEF)

# VIEW
# Of the metal only the named layers are drawn: by default the M7 straps, which
# drop onto the lanes, so that the lane outlines, the SRAMs and the placed cells
# stay visible. M8 and M9 would cover the whole die.
set layers [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : "M7"}]
set view {-display_option {Layers/* false} -display_option {Instances/Physical/* false}
  -display_option {{Shape Types/Pins} false}}
foreach layer $layers {
  lappend view -display_option [list Layers/$layer true]
}
if {[info exists ::env(PICTURE_SIGNALS_ONLY)]} {
  lappend view -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image -width $::env(PICTURE_WIDTH) {*}$view $::env(PICTURE_PNG)

# STRIP DETAIL
# The middle of the strip, two lanes wide, where the cells can be told apart.
if {[info exists ::env(PICTURE_DETAIL_PNG)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set lane [[[ord::get_db] findMaster $LANE_MASTER] getHeight]
  set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  set half [expr {double([[[ord::get_db] findMaster $LANE_MASTER] getWidth]) / $dbu}]
  set area [list [expr {$centre - $half}] [expr {double($lane) / $dbu - 10}] \
    [expr {$centre + $half}] [expr {double([$die yMax]) / $dbu}]]
  save_image -area $area -width $::env(PICTURE_WIDTH) {*}$view $::env(PICTURE_DETAIL_PNG)
}
