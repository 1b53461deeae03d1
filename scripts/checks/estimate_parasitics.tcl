foreach name {CHECK_LEFS CHECK_LIBS CHECK_DEF CHECK_SDC CHECK_NETLIST_OUT CHECK_SPEF_OUT CHECK_WIRE_RC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "estimate: $name is not set"
  }
}

# VIEWS
foreach file $::env(CHECK_LEFS) {
  read_lef $file
}
suppress_message STA 1212
foreach file $::env(CHECK_LIBS) {
  read_liberty $file
}
read_def $::env(CHECK_DEF)

# CONSTRAINTS
# Clock nets take the clock wire values, so the SDC must name the clocks.
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)

# WIRES
# Before routing there is no SPEF. The timing checks read this estimate as
# they will read the extracted one. Clock wires are taken on M5, as the flow
# builds the trees there.
source $::env(CHECK_WIRE_RC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF_OUT)

# NETLIST
# Taps and fillers have no timing view, so they stay out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST_OUT)

foreach file [list $::env(CHECK_SPEF_OUT) $::env(CHECK_NETLIST_OUT)] {
  if {![file exists $file] || [file size $file] == 0} {
    error "estimate: $file was not written"
  }
}
puts "estimate: wrote $::env(CHECK_NETLIST_OUT) and $::env(CHECK_SPEF_OUT)"
