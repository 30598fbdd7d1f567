source $::env(SCRIPTS_DIR)/load.tcl

# endpoints from both modes, each with its worst slack
set slacks {}
foreach mode {func shift} {
  set list [open $::env(ECO_HOLD_LIST).$mode]
  foreach line [split [read $list] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign $line name slack
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  close $list
}
set pins [dict keys $slacks]

set input $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set output $::env(RESULTS_DIR)/5_4_eco
set output_edit $::env(RESULTS_DIR)/5_4_eco_edit
if {![llength $pins]} {
  utl::info FLW 975 "eco: no hold endpoint to mend, the routed block passes unchanged"
  file copy -force $input $output.odb
  file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $output.sdc
  exit
}

load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# delay cells
# a chain of delay cells a pin, one for each 8 ps short of the margin. One
# cell moved sign-off's hold by 12 ps at FF, and rel-03 needed 19.5 ps at the
# lock synchronizer's scan inputs, where a single cell left -4.4 ps
set hold_cell HB1xp67_ASAP7_75t_R
set cell_step 8.0
set count 0
foreach name $pins {
  set pin [get_pins $name]
  if {![llength $pin]} {
    utl::error FLW 972 "eco: no pin $name"
  }
  set cells [expr {max(1, int(ceil(($::env(ECO_HOLD_MARGIN) - [dict get $slacks $name]) / $cell_step)))}]
  for {set i 0} {$i < $cells} {incr i} {
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco_hold_$count -net_name eco_hold_${count}_net
    incr count
  }
}
utl::info FLW 973 "eco: $count hold delay cells at [llength $pins] endpoints"

# only the new cells move
set locked {}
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

# nets routed again: those on a new or moved cell. The route holds every
# other wire as it is, so the pins of the cells beside a new one keep the
# access their wires already make (in the router's own incremental mode they
# were left without one, DRT-1231 after ten minutes)
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}

# and the nets of any violation that an earlier round left (eco_merge.tcl)
set extra $::env(RESULTS_DIR)/5_4_eco_extra.txt
if {[file exists $extra]} {
  set list [open $extra]
  foreach name [split [string trim [read $list]] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $name $net
    }
  }
  close $list
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 971 "eco: [llength $changed] cells placed, [dict size $nets] nets routed again"

global_route -end_incremental

# the route runs on a cut-down copy of this database (eco_route.tcl), and
# eco_merge.tcl puts its wires back here
orfs_write_db $output_edit.odb
set list [open $::env(RESULTS_DIR)/5_4_eco_nets.txt w]
puts $list [join [dict keys $nets] "\n"]
close $list
