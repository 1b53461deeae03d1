source [file join [file dirname [info script]] platform.tcl]
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
set tech [[ord::get_db] getTech]

# Every layer that the top uses is blocked over the whole die, lanes and SRAMs
# included, so chip integration reaches the top at its pins and supply straps
# alone.
set lef $abstract_dir/mlse_top.lef
write_abstract_lef -bloat_occupied_layers $lef

# IMPLANTS
# The occupied layers include the cells' threshold implants, which are no
# routing obstruction, so they are taken out of OBS.
set file [open $lef]
set lines [split [read $file] \n]
close $file
set kept {}
set dropped {}
set in_obs 0
set skipping 0
foreach line $lines {
  set word [string trim $line]
  if {$word eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^LAYER\s+(\S+)\s*;} $word -> name]} {
    set layer [$tech findLayer $name]
    set skipping [expr {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}}]
    if {$skipping} { lappend dropped $name }
  } elseif {$in_obs && $word eq "END"} {
    set in_obs 0
    set skipping 0
  }
  if {!$skipping} { lappend kept $line }
}
set file [open $lef w]
puts -nonewline $file [join $kept \n]
close $file
puts "abstract_lef: obstructions on [join $dropped {, }] left out"
