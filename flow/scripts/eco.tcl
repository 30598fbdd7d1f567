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

# nets near the slew limit at either corner (eco_slew.tcl)
set slews {}
foreach corner {fast slow} {
  set list [open $::env(ECO_SLEW_LIST).$corner]
  foreach line [split [read $list] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign $line name slew
    if {![dict exists $slews $name] || $slew > [dict get $slews $name]} {
      dict set slews $name $slew
    }
  }
  close $list
}

# clock leaves near the clock slew limit at TT (eco_slew.tcl)
set leaves {}
set list [open $::env(ECO_SLEW_LIST).typical]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name slew
  dict set leaves $name $slew
}
close $list

set input $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set output $::env(RESULTS_DIR)/5_4_eco
set output_edit $::env(RESULTS_DIR)/5_4_eco_edit
if {![llength $pins] && ![dict size $slews] && ![dict size $leaves]} {
  utl::info FLW 975 "eco: no hold endpoint or slew to mend, the routed block passes unchanged"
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

# slew buffers
# the loads are halved across the wider side of their box until each group
# has at most ECO_SLEW_FANOUT, and each group gets a buffer at its centre, so
# that no long resistive wire carries the whole load. A net of one group gets
# its buffer beside the driver instead, to drive the long wire for it
proc pin_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [load_groups [lrange $sorted $half end] $size]]
}

set slew_cell BUFx6f_ASAP7_75t_L
set micron [$block getDbUnitsPerMicron]
set count 0
dict for {name slew} $slews {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 964 "eco: no net $name"
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_centre $iterm]
    } else {
      lappend loads [concat [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] [pin_centre $iterm]]
    }
  }
  foreach bterm [$net getBTerms] {
    set driver [pin_centre $bterm]
  }
  set groups [load_groups $loads $::env(ECO_SLEW_FANOUT)]
  foreach group $groups {
    if {[llength $groups] == 1} {
      lassign $driver x y
    } else {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    }
    insert_buffer -buffer_cell $slew_cell -load_pins [get_pins [lmap load $group {lindex $load 0}]] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name eco_slew_$count -net_name eco_slew_${count}_net
    incr count
  }
  utl::info FLW 965 "eco: $name, [llength $loads] loads at up to $slew ps of slew, [llength $groups] buffers"
}

# clock leaf splits
# the loads of a leaf are halved across the wider side of their box, and the
# half farther from the leaf buffer moves to a second buffer of the same kind
# at its centre, fed from the same net. Both halves keep the depth of the
# tree, where a buffer in series would have made them later than the rest
set split_nets {}
set leaf_count 0
dict for {name slew} $leaves {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 967 "eco: no clock leaf $name"
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads [concat [list $iterm] [pin_centre $iterm]]
    }
  }
  set inputs {}
  if {$driver ne ""} {
    set driver_inst [$driver getInst]
    set inputs [lmap iterm [$driver_inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
  }
  if {[llength $inputs] != 1 || [llength $loads] < 2} {
    utl::error FLW 968 "eco: clock leaf $name has no buffer as its driver or fewer than two loads"
  }
  set groups [load_groups $loads [expr {([llength $loads] + 1) / 2}]]
  lassign [pin_centre $driver] driver_x driver_y
  set far {}
  set far_distance -1
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far_distance} {
      set far $group
      set far_distance $distance
      set far_x $x
      set far_y $y
    }
  }

  set twin [odb::dbInst_create $block [$driver_inst getMaster] eco_clock_$leaf_count]
  set twin_net [odb::dbNet_create $block eco_clock_${leaf_count}_net]
  $twin_net setSigType CLOCK
  [$twin findITerm [[[lindex $inputs 0] getMTerm] getName]] connect [[lindex $inputs 0] getNet]
  [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
  [$twin findITerm VDD] connect [$block findNet VDD]
  [$twin findITerm VSS] connect [$block findNet VSS]
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  $twin setLocation $far_x $far_y
  $twin setPlacementStatus PLACED
  dict set split_nets $name $net
  incr leaf_count
  utl::info FLW 969 "eco: clock leaf $name at up to $slew ps, [llength $far] of [llength $loads] loads moved to [$twin getName]"
}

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

# the split leaves, which lost loads but no cell
dict for {name net} $split_nets {
  dict set nets $name $net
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
