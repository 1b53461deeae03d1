source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] checks.tcl]
set results $::env(ECO_DIR)
set reports $results/reports

read_db $results/eco_edit.odb
set block [ord::get_db_block]
set list [open $results/touched_nets.txt]
set touched [split [string trim [read $list]] \n]
close $list

# HELD WIRES
# This session is a scratch copy. Every net that the ECO did not touch becomes a
# special net with its wires as special shapes, which the router keeps as they
# are. Only the touched nets are routed here, and their wiring is then spliced
# into the edited database's DEF.
set held 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco_route: $held nets held, [llength $touched] to route"

# ROUTE ON M2 TO M4
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -verbose
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1

# OPENS AND SHORTS
set unrouted {}
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted] > 0} { error "eco_route: no wires on $unrouted" }
set violations [drc_count $reports/eco_route_drc.rpt]
puts "eco_route: drc_violations $violations"
if {$violations > 0} { error "eco_route: the router left $violations violations" }

write_def $results/eco_route.def
