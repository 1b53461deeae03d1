proc required_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return [string trim $::env($name)]
}

proc required_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing input: $path"
  }
  return $path
}

set top [required_env HANDOFF_TOP]
set corners [required_env HANDOFF_CORNERS]
set work [required_env HANDOFF_WORK]
set out [required_env HANDOFF_OUT]
file mkdir $work [file dirname $out]
file delete -force $out

# LIBERTY
# Every corner is loaded, so that the reference pin that the port budgets count
# from is the register nearest the mean clock arrival at all of them. A view
# read at more than one corner (the SRAM has a typical view only) gets a
# run-time copy under a library name of its own, since a library name can be
# read only once.
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}
define_corners {*}$corners
set read_views {}
foreach corner $corners {
  foreach file [required_env HANDOFF_LIBS_$corner] {
    required_file $file
    if {$file in $read_views} {
      set source [open "|gzip -cdf $file"]
      set text [read $source]
      close $source
      if {![regexp {library\s*\(\s*"?([^)"\s]+)"?\s*\)} $text -> name]} {
        error "no library name in $file"
      }
      set file $work/${name}_$corner.lib
      set sink [open $file w]
      puts -nonewline $sink [regsub {library\s*\(\s*"?[^)"\s]+"?\s*\)} $text "library(${name}_$corner)"]
      close $sink
    }
    lappend read_views $file
    read_liberty -corner $corner $file
  }
}

# DESIGN
# The database that sign-off timed, not the Verilog netlist: the helper picks
# its reference register from the database's instances, and on the netlist
# alone it took another register in the top's shift mode (1.3 ps of hold at
# SS in release_run_4).
read_db [required_file [required_env HANDOFF_ODB]]
set block_name [[ord::get_db_block] getName]
if {$block_name ne $top} {
  error "the database holds $block_name, not $top"
}
foreach corner $corners {
  read_spef -corner $corner [required_file [required_env HANDOFF_SPEF_$corner]]
}

# CONSTRAINTS
# The project's SDC sources the sign-off helper, which resolves each port budget
# to a reference register on the routed clock tree. write_sdc then keeps that
# register and drops the helper.
set ::clock_tree_built 1
read_sdc [required_file [required_env HANDOFF_SDC]]
set written $work/[file tail $out]
write_sdc -no_timestamp -digits 6 $written

# STANDING ALONE
# A library name differs from corner to corner, so a lib cell is named under
# any library, once. The units line makes a timer whose libraries use other
# units stop with a warning instead of reading ps as ns.
proc unit_name {quantity names} {
  set scale [sta::unit_scale $quantity]
  foreach {value name} $names {
    if {abs($scale / $value - 1) < 1e-6} { return $name }
  }
  error "no SDC name for the $quantity unit $scale"
}
set time_unit [unit_name time {1e-12 ps 1e-9 ns}]
set cap_unit [unit_name capacitance {1e-15 fF 1e-12 pF}]
set source [open $written]
set lines [split [read $source] \n]
close $source
set kept {}
set seen {}
foreach line $lines {
  if {[regexp {get_lib_cells} $line]} {
    regsub -all {get_lib_cells \{[^/ ]+/} $line "get_lib_cells \{*/" line
    if {$line in $seen} continue
    lappend seen $line
  }
  lappend kept $line
  if {[regexp {^current_design } $line]} {
    lappend kept "set_units -time $time_unit -capacitance $cap_unit"
  }
}
if {[lsearch -regexp $kept {^set_units }] < 0} {
  error "no current_design line in $written"
}
set sink [open $out w]
puts -nonewline $sink [join $kept \n]
close $sink
puts "write_sdc: $out"
