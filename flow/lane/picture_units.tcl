set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(PICTURE_DEF)

# UNITS
# Synthesis keeps the module path in register names only, so the registers of
# each unit carry its colour and the logic between them stays grey. Each unit
# takes one of the GUI's eight highlight groups, and the key repeats the
# colour in which the GUI draws that group.
set group_colours {#38fe00 #fefe00 #38fec6 #fe38c6 #fe3800 #389b00 #9b3863 #3838c6}
set units {
  {u_capture.*      3 "capture row"}
  {u_fifo.*         0 "FIFO"}
  {u_distributor.*  4 "distributor"}
  {g_engine*        1 "engines"}
  {u_table.*        2 "table"}
  {u_reassembly.*   7 "reassembly"}
}

# PICTURE
# Highlights exist only in a GUI session, so the drawing runs in an offscreen
# one that this procedure fills.
proc draw_units {} {
  global group_colours units

  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  foreach unit $units {
    lassign $unit pattern group name
    set count [select -type Inst -name $pattern -highlight $group]
    if {$count == 0} {
      error "picture_units: no instance matches $pattern ($name)"
    }
    puts [format "picture_units: %-16s %-12s %6d instances" $pattern $name $count]
  }

  # KEY
  # The key stands in a margin east of the die, one line per unit, top down.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set margin [expr {0.5 * $width}]
  set key_x [expr {1.08 * $width}]
  set line [expr {0.04 * $height}]
  set y [expr {$height - $line}]
  foreach unit $units {
    lassign $unit pattern group name
    gui::add_label $key_x $y $name "left center" [lindex $group_colours $group] 14
    set y [expr {$y - $line}]
  }
  gui::add_label $key_x $y "other cells" "left center" #a0a0a0 14

  save_image -area [list 0 0 [expr {$width + $margin}] $height] -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show draw_units false
