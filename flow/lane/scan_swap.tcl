set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL" || [$block findBTerm scan_en] eq "NULL"} {
  error "scan_swap: the netlist has no port scan_en"
}

# SWAP FLOPS
# swapMaster refuses the scan twins, which have two pins more, so each flop is made
# anew under its own name. The enable is joined now so that placement builds its
# buffer tree. Until the chains are stitched, each scan input is parked on the enable
# as well, because an open input fails the equivalence check.
set swapped 0
set kept {}
set stranded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x([0-9])(_ASAP7_75t_.*)$} $master_name -> edge inverted drive suffix]} {
    continue
  }
  set keep 0
  foreach pattern $SCAN_KEEP_PATTERNS {
    if {[string match $pattern $name]} { set keep 1 }
  }
  if {$keep} {
    lappend kept $name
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

# ASYNCHRONOUS FLOPS
set asynchronous {}
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    set listed 0
    foreach pattern $SCAN_KEEP_PATTERNS {
      if {[string match $pattern $name]} { set listed 1 }
    }
    if {!$listed} { lappend asynchronous $name }
    lappend kept $name
  }
}

puts "scan_swap: $swapped flops swapped, [llength $kept] synchronizer stages kept"
foreach name [lsort $kept] { puts "scan_swap: kept $name" }
if {[llength $stranded] > 0} {
  error "scan_swap: flops without a scan twin: [join [lrange $stranded 0 9] {, }]"
}
if {[llength $asynchronous] > 0} {
  error "scan_swap: asynchronous flops outside the synchronizers: [join [lrange $asynchronous 0 9] {, }]"
}
if {$swapped == 0} {
  error "scan_swap: no flop was swapped"
}
