source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# places before the change
set before {}
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# scan port buffers
# the chains are stitched after the flow buffers its ports, so a scan port
# that the RTL left unread or tied low meets its flop directly
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach bterm [$block getBTerms] {
  if {![string match "scan_*" [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer eco_port_$name]
  set inner [odb::dbNet_create $block eco_port_${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$port_buffer getWidth]))}]
  set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$port_buffer getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
utl::info FLW 970 "eco: $added scan port buffers"

# slew behind scan_mode
# the flow holds scan_mode at 0, which leaves the nets it drives constant
# and so outside repair, while sign-off checks their slew in every mode
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]

# hold
# one delay cell ahead of each endpoint that sign-off found short of hold;
# the flow's own hold view, with both corners loaded, found some hundred
# times as many
set hold_cell HB1xp67_ASAP7_75t_R
set count 0
set list [open $::env(ECO_HOLD_PINS)]
foreach line [split [read $list] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set pin [get_pins [lindex $line 0]]
  if {![llength $pin]} {
    utl::error FLW 972 "eco: no pin [lindex $line 0]"
  }
  insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco_hold_$count -net_name eco_hold_${count}_net
  incr count
}
close $list
utl::info FLW 973 "eco: $count hold delay cells"

# only the new cells move; the rest stay where they were routed
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# every net on a new or moved cell is routed again
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 971 "eco: [dict size $nets] nets routed again"

global_route -end_incremental

# a pin left without an access point by the wires around it stops the
# router; those nets lose their wires too and the route runs again
for {set round 0} {1} {incr round} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1} message]} {
    break
  }
  if {$round >= 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    error $message
  }
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error $message
  }
  utl::info FLW 974 "eco: $pin_name has no access point, its cell's nets are routed again"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -start_incremental
  global_route -end_incremental
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
