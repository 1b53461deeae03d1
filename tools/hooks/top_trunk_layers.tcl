# The H-tree trunks keep to the layers that the lanes leave open over their area,
# so that every branch is drawn alike.
set trunks {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match clk_htree_* [$net getName]]} { lappend trunks [$net getName] }
}
if {[llength $trunks] == 0} {
  error "top_trunk_layers: no H-tree nets"
}
set_net_routing -layers [join $::HTREE_LAYERS -] [get_nets $trunks]
puts "top_trunk_layers: [llength $trunks] H-tree nets on [join $::HTREE_LAYERS -]"
