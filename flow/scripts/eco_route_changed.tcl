set block [ord::get_db_block]

# fillers out while routing
# the router on a block that keeps its fillers had reached a tenth of its
# first pass after 35 minutes, against 22 minutes for the whole pass without
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
if {$fillers} {
  remove_fillers
}

# release guides
# the guides of nets that the ECOs took out stop read_guides (GRT-0234), so
# only those of nets still in the block are read
set guide_file $::env(RESULTS_DIR)/5_4_eco_route.guide
set guides [open $guide_file w]
set release [open $::env(ECO_ROUTE_GUIDES)]
set keep 0
while {[gets $release line] >= 0} {
  if {$keep == 0 && $line ni {( )}} {
    set keep [expr {[$block findNet $line] eq "NULL" ? -1 : 1}]
  }
  if {$keep > 0} {
    puts $guides $line
  }
  if {$line eq ")"} {
    set keep 0
  }
}
close $release
close $guides
read_guides $guide_file

# global route of the changed nets
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental

# each changed net is made anew under its own name, without its wire: the
# incremental global route gives no guide to a net whose pins did not change,
# nor to one that the release's guides do not name
set changed {}
foreach name $::eco_changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set fresh [odb::dbNet_create $block ${name}__eco]
  $fresh setSigType [$net getSigType]
  $fresh setNonDefaultRule [$net getNonDefaultRule]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  dict set changed $name $fresh
}
global_route -end_incremental

set unguided {}
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  utl::error FLW 1000 "eco: no global route for [join $unguided {, }]"
}
utl::info FLW 1001 "eco: [dict size $changed] changed nets to route"

# a wire's opcodes and data without its rule marks (opcode 3)
proc wire_ops {wire} {
  set ops {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    set op [expr {[$wire getOpcode $index] & 31}]
    if {$op != 3} {
      lappend ops $op [$wire getData $index]
    }
  }
  return $ops
}

# non-default rules off the kept wires
# the router reads a routed wire back without its taper, so it checks the
# clock tree's double spacing on the pin segments that it drew with single
# spacing and marks about 1,100 spacing faults at the rails that no pass
# mends. The kept wires of the clock nets therefore lose their rule for this
# route only, and the changed nets keep theirs. The router writes every wire
# back, and a net without its rule loses the rule marks of its paths, so each
# such wire is kept aside and put back where the router left the same path
set rules {}
set kept {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  dict set rules $net $rule
  $net setNonDefaultRule NULL
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire detach
    [odb::dbWire_create $net] append $wire
    dict set kept $net $wire
  }
}

# clock wires before the route
set clock_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $changed [$net getName]] && [$net getWire] ne "NULL"} {
    dict set clock_wires $net [wire_ops [$net getWire]]
  }
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -drc_report_iter_step 1 -verbose 1
set violations [detailed_route_num_drvs]

set moved {}
dict for {net rule} $rules {
  $net setNonDefaultRule $rule
  if {![dict exists $kept $net]} {
    continue
  }
  set wire [dict get $kept $net]
  if {[$net getWire] ne "NULL" && [wire_ops [$net getWire]] eq [wire_ops $wire]} {
    $wire attach $net
  } else {
    lappend moved [$net getName]
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1003 "eco: [dict size $kept] wires with a non-default rule kept, [llength $moved] moved by the router: [join $moved {, }]"

# a kept net that shares a marker with a changed one can be ripped up and
# laid again, clock nets included
set clocks_moved {}
dict for {net ops} $clock_wires {
  if {[$net getWire] eq "NULL" || [wire_ops [$net getWire]] ne $ops} {
    lappend clocks_moved [$net getName]
  }
}
if {[llength $clocks_moved]} {
  utl::warn FLW 1004 "eco: the router moved [llength $clocks_moved] clock nets outside the changed ones: [join $clocks_moved {, }]"
}
if {$violations} {
  utl::error FLW 1002 "eco: $violations routing violations left"
}

# the placer's grid still holds the fillers that were taken out after it was
# last read, and a filler placement on it fills no site, so it is read again
# by a detailed placement with every cell locked
if {$fillers} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  set placed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr placed
    }
  }
  if {$placed < $fillers / 2} {
    utl::error FLW 1005 "eco: $placed fillers placed again of $fillers taken out"
  }
}
