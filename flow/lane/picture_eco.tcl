set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(PICTURE_DEF)

# THE CHANGE
# The touched nets, the spare cells that the ECO wired and the registers that
# it taps, each in one highlight group, over the placed cells in grey.
set group_colours {#38fe00 #fefe00 #38fec6 #fe38c6 #fe3800 #389b00 #9b3863 #3838c6}
set list [open $::env(PICTURE_NETS)]
set nets [split [string trim [read $list]] \n]
close $list

proc draw_eco {} {
  global group_colours nets

  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false

  set wired 0
  foreach net $nets {
    if {[string match spare_*_tie $net]} { continue }
    incr wired [select -type Net -name $net -highlight 4]
  }
  set spares {}
  foreach net $nets {
    if {[string match spare_*_tie $net]} { continue }
    foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
      set inst [$iterm getInst]
      if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
        lappend spares [$inst getName]
      }
    }
  }
  set spares [lsort -unique $spares]
  foreach spare $spares {
    select -type Inst -name $spare -highlight 0
  }
  set registers 0
  foreach pattern {sts_overrun* u_reassembly.frm_valid* u_reassembly.tap_valid*} {
    incr registers [select -type Inst -name $pattern -highlight 1]
  }
  if {$wired == 0 || [llength $spares] == 0 || $registers != 3} {
    error "picture_eco: $wired nets, [llength $spares] spare cells and $registers registers found"
  }
  puts "picture_eco: $wired nets, [llength $spares] spare cells ($spares), $registers registers"

  # KEY
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set margin [expr {0.5 * $width}]
  set key_x [expr {1.08 * $width}]
  set line [expr {0.04 * $height}]
  set y [expr {$height - $line}]
  foreach {group name} {4 "ECO nets" 0 "spare cells used" 1 "tapped registers"} {
    gui::add_label $key_x $y $name "left center" [lindex $group_colours $group] 14
    set y [expr {$y - $line}]
  }
  save_image -area [list 0 0 [expr {$width + $margin}] $height] -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show draw_eco false
