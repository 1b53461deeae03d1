foreach name {VIEW_LIBS VIEW_NETLIST VIEW_SDC VIEW_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "lane_view: $name is not set"
        exit 2
    }
}

# DESIGN
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design mlse_lane

# CONSTRAINTS
# The driving cells are left out, because the model would count the clock
# port's driver into every arc and the top gives its own drivers.
set channel [open $::env(VIEW_SDC)]
set text [read $channel]
close $channel
set kept {}
foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept $line
    }
}
set copy [file rootname $::env(VIEW_OUT)].sdc
set channel [open $copy w]
puts $channel [join $kept \n]
close $channel
read_sdc $copy

# VIEW
set library [string map {. _} [file rootname [file tail $::env(VIEW_OUT)]]]
write_timing_model -library_name $library -cell_name mlse_lane $::env(VIEW_OUT)
