set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet $SCAN_ENABLE_PORT]
if {$scan_enable eq "NULL" || [$block findBTerm $SCAN_ENABLE_PORT] eq "NULL"} {
  error "scan_swap: the netlist has no port $SCAN_ENABLE_PORT"
}

proc scan_excluded {name} {
  foreach pattern $::SCAN_EXCLUDE_PATTERNS {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# SWAP FLOPS
# The scan twin has two pins more, so each flop is made anew under its own name.
# SE goes on the enable now, so that placement sees its real load, and SI is parked
# there too until the chains are stitched.
set swapped 0
set excluded {}
set stranded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x([0-9])(_ASAP7_75t_.*)$} $master_name -> edge inverted drive suffix]} {
    continue
  }
  if {[scan_excluded $name]} {
    lappend excluded $name
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}${suffix}]
  if {$inverted ne "N" || $twin eq "NULL"} {
    lappend stranded "$name ($master_name)"
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $scan_enable
  incr swapped
}

# FLOPS LEFT OUT
# Asynchronous flops have no scan twin. Every one of them must be a listed
# synchronizer stage.
set asynchronous {}
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    if {![scan_excluded $name]} { lappend asynchronous $name }
    lappend excluded $name
  }
}

puts "scan_swap: $swapped flops swapped, [llength $excluded] left out of the chains"
foreach name [lsort $excluded] { puts "scan_swap: left out $name" }
if {[llength $stranded] > 0} {
  error "scan_swap: flops without a scan twin: [join [lrange $stranded 0 9] {, }]"
}
if {[llength $asynchronous] > 0} {
  error "scan_swap: asynchronous flops outside the synchronizers: [join [lrange $asynchronous 0 9] {, }]"
}
if {$swapped == 0} {
  error "scan_swap: no flop was swapped"
}
