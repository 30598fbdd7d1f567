source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_FIX_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set started [clock seconds]

# timing of the mode that sign-off judges, on placement parasitics
set ::env(PADL_SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PADL_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# worst slack of the block at each corner, transmit ports left out: with both
# corners loaded, their forwarded clocks' latency mixes the corners. A path
# end lives only until the next search, so each is read at once
proc eco_worst {} {
  set figures {}
  foreach corner {slow fast} {
    foreach side {max min} {
      foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 200 \
          -endpoint_path_count 1 -sort_by_slack] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {![string match {tx_data*} $endpoint]} {
          dict set figures "$corner $side" [list [get_property $path_end slack] $endpoint]
          break
        }
      }
    }
  }
  return $figures
}
set worst_before [eco_worst]

# patch
set patch [open $::env(ECO_FIX_PATCH)]
set entries {}
foreach line [split [read $patch] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend entries [split $line " "]
}
close $patch

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "eco fix: no instance $name"
  }
  return $inst
}

# a port's net may carry another name than the port
proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 991 "eco fix: no net $name"
  }
  return $net
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 992 "eco fix: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# edits
set touched {}
set patch_nets {}
set tapped {}
set new_cells {}
set new_registers {}
set references {}
set changed_registers {}
set reconnected {}
set removed 0
foreach entry $entries {
  lassign $entry kind first second third
  switch $kind {
    changed {
      lappend changed_registers [eco_inst $first]
    }
    register -
    cell {
      set master [[ord::get_db] findMaster $second]
      if {$master eq "NULL"} {
        utl::error FLW 993 "eco fix: no master $second"
      }
      if {[$block findInst $first] ne "NULL"} {
        utl::error FLW 994 "eco fix: instance $first exists already"
      }
      set inst [odb::dbInst_create $block $master $first]
      lappend new_cells $inst
      if {$kind eq "register"} {
        lappend new_registers $inst
      }
    }
    reference {
      dict set references $first [lrange $entry 2 end]
    }
    net {
      odb::dbNet_create $block $first
      dict set touched $first 1
      dict set patch_nets $first 1
    }
    connect {
      set net [eco_net $third]
      set iterm [eco_iterm [eco_inst $first] $second]
      $iterm connect $net
      dict set touched [$net getName] 1
      if {[$iterm getIoType] eq "INPUT" && ![dict exists $patch_nets [$net getName]]} {
        dict lappend tapped [$net getName] $iterm
      }
    }
    reconnect {
      set iterm [eco_iterm [eco_inst $first] $second]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
      }
      set net [eco_net $third]
      $iterm disconnect
      $iterm connect $net
      dict set touched [$net getName] 1
      lappend reconnected $iterm
    }
    remove {
      set inst [eco_inst $first]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      utl::error FLW 995 "eco fix: unknown patch line $entry"
    }
  }
}

# nets that the freed cells leave without pins go with their wires
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dropped
  }
}
utl::info FLW 996 "eco fix: [llength $new_cells] cells added, $removed removed, [llength $reconnected] register pins reconnected, $dropped nets dropped"

# placement
# each new cell starts at the centre of what it drives; a cell that drives
# only new cells waits until they have a place, and a loop of new cells (a new
# register and its own cone) starts from what drives it
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc eco_neighbours {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {$direction eq "loads" && [$iterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          lappend found [$load getInst]
        }
      }
    } elseif {$direction eq "drivers" && [$iterm getIoType] eq "INPUT"} {
      foreach driver [$net getITerms] {
        if {[$driver getIoType] eq "OUTPUT"} {
          lappend found [$driver getInst]
        }
      }
    }
  }
  return [lmap other $found {if {$other eq $inst} continue {set other}}]
}
set pending $new_cells
set placed {}
set direction loads
while {[llength $pending]} {
  set waiting {}
  foreach inst $pending {
    set points {}
    foreach other [eco_neighbours $inst $direction] {
      if {[$other getPlacementStatus] ne "NONE" || [dict exists $placed $other]} {
        lappend points [eco_centre $other]
      }
    }
    if {![llength $points]} {
      lappend waiting $inst
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
  if {[llength $waiting] == [llength $pending]} {
    if {$direction eq "drivers"} {
      utl::error FLW 997 "eco fix: [llength $pending] new cells connect to nothing placed, [[lindex $pending 0] getName] first"
    }
    set direction drivers
  } else {
    set direction loads
  }
  set pending $waiting
}

# new registers
# each takes the clock leaf, the scan enable and the chain position of the
# nearest database register with its clock and clock enable, and goes into
# that register's chain just before it
foreach inst $new_registers {
  lassign [eco_centre $inst] x y
  set nearest ""
  foreach name [dict get $references [$inst getName]] {
    set other [eco_inst $name]
    lassign [eco_centre $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  foreach pin {CLK SE} {
    set net [[eco_iterm $nearest $pin] getNet]
    [eco_iterm $inst $pin] connect $net
    dict set touched [$net getName] 1
  }
  set chain_iterm [eco_iterm $nearest SI]
  set chain [$chain_iterm getNet]
  [eco_iterm $inst SI] connect $chain
  $chain_iterm disconnect
  $chain_iterm connect $output
  dict set touched [$chain getName] 1
  dict set touched [$output getName] 1
  utl::info FLW 989 "eco fix: [$inst getName] clocked by [[[eco_iterm $nearest CLK] getNet] getName], \
in the chain before [$nearest getName]"
}

# only the new cells move
proc eco_legalize {movable} {
  remove_fillers
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $movable $inst] && [$inst getPlacementStatus] eq "PLACED"} {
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
  check_placement
}
eco_legalize $placed
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  utl::info FLW 998 [format "eco fix: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

estimate_parasitics -placement

# threshold flavour
# the swap took a data cell to RVT where its paths kept 30 ps of setup slack
# and 8 ps of hold slack; a new cell takes the slowest flavour that keeps its
# own worst setup path above that margin, or SLVT
set setup_margin [expr {[info exists ::env(ECO_SWAP_SETUP_MARGIN)] ? $::env(ECO_SWAP_SETUP_MARGIN) : 30.0}]
set hold_margin [expr {[info exists ::env(ECO_SWAP_HOLD_MARGIN)] ? $::env(ECO_SWAP_HOLD_MARGIN) : 8.0}]
proc eco_slack {inst side} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_$side]
    if {$value ne "" && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}
set report [open $::env(ECO_FIX_REPORT) w]
puts $report [format "%-16s %-26s %10s %10s" cell master setup hold]
foreach inst $new_cells {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem]} {
    continue
  }
  foreach flavour {R L SL} {
    $inst swapMaster [[ord::get_db] findMaster $stem$flavour]
    set setup [eco_slack $inst max]
    set hold [eco_slack $inst min]
    if {$setup eq "" || $setup >= $setup_margin} {
      break
    }
  }
  puts $report [format "%-16s %-26s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] $setup $hold]
}
puts $report "slack in ps through each cell's output, func, worst of slow and fast, placement parasitics"
puts $report ""

# load isolation
# a database net below the setup margin that the new cells tap, or whose slew
# at a new cell's pin passes the guard, gets a buffer beside its driver for
# them, so that their pins and wire do not load it; each round's buffers change
# the loads, so the nets are judged again. Without the slew guard a tapped
# register output far from the new gates read 718 ps at SS in sign-off
set slew_guard [expr {[info exists ::env(ECO_FIX_SLEW_GUARD)] ? $::env(ECO_FIX_SLEW_GUARD) : 200.0}]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set strong_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffers {}
for {set round 1} {$round <= 3} {incr round} {
  set added {}
  dict for {name iterms} $tapped {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set slack [get_property [get_pins $driver_name] slack_max]
    set slew 0.0
    foreach iterm $iterms {
      set pin_slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$pin_slew ne "" && $pin_slew > $slew} {
        set slew $pin_slew
      }
    }
    set slow [expr {$slack ne "" && $slack < $setup_margin}]
    if {!$slow && $slew <= $slew_guard} {
      continue
    }
    set index [expr {[dict size $buffers] + 1}]
    set buffer [odb::dbInst_create $block [expr {$slew > $slew_guard ? $strong_master : $buffer_master}] \
      eco_fix_isolate_$index]
    set isolated [odb::dbNet_create $block eco_fix_isolate_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $isolated
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $isolated
    }
    lassign [eco_centre [$driver getInst]] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    dict set buffers $buffer 1
    dict set added $buffer 1
    dict unset tapped $name
    dict set touched [$isolated getName] 1
    lappend new_cells $buffer
    utl::info FLW 988 [format "eco fix: %s isolates %s, %s ps of slack at %s, %.1f ps of slew at the new pins" \
      [$buffer getName] $name $slack $driver_name $slew]
  }
  if {![dict size $added]} {
    break
  }
  eco_legalize $added
  estimate_parasitics -placement
}

# outputs
set changed_nets [lsort [dict keys $touched]]
set ::eco_changed_nets $changed_nets
set list [open $::env(ECO_FIX_NETS) w]
puts $list [join $changed_nets "\n"]
close $list
# with the route to follow, the placed block is kept beside the output, which
# only the routed block may take
if {[env_var_equals ECO_FIX_ROUTE 1]} {
  write_db $::env(ECO_FIX_OUTPUT).placed
} else {
  write_db $::env(ECO_FIX_OUTPUT)
}
if {[env_var_exists_and_non_empty ECO_FIX_VERILOG]} {
  write_verilog $::env(ECO_FIX_VERILOG)
}
utl::info FLW 999 "eco fix: [llength $changed_nets] nets changed, [expr {[clock seconds] - $started}] s"

# worst paths through the new cells and into the reconnected pins
set through {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend through [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set endpoints [lmap iterm $reconnected {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
close $report
set worst_after [eco_worst]
set report [open $::env(ECO_FIX_REPORT) a]
dict for {key before} $worst_before {
  lassign $key corner side
  lassign [dict get $worst_after $key] after endpoint
  puts $report [format "%-5s %-5s %-20s %8.2f ps  %s (%.2f ps before)" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
    "block" $after $endpoint [lindex $before 0]]
}
close $report
foreach {corner side} {slow max fast max slow min fast min} {
  set report [open $::env(ECO_FIX_REPORT) a]
  foreach {label option pins} [list "through new cells" -through $through "to reconnected pins" -to $endpoints] {
    set path_end [lindex [find_timing_paths -path_delay $side -scenes $corner $option $pins -group_path_count 1 \
      -sort_by_slack] 0]
    if {$path_end ne ""} {
      puts $report [format "%-5s %-5s %-20s %8.2f ps  %s" $corner [expr {$side eq "max" ? "setup" : "hold"}] $label \
        [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
    }
  }
  close $report
  report_checks -path_delay $side -scenes $corner -through $through -format full_clock_expanded \
    -fields {slew capacitance input_pin} -digits 2
}

# release 1.2's worst hold endpoint, in the changed transmit link
foreach corner {slow fast} {
  set pins [get_pins -quiet {u_tx_core.u_tx_link.frames_tx_count?12?*/SI}]
  if {![llength $pins]} {
    utl::warn FLW 987 "eco fix: no scan input of frames_tx_count\[12\] found"
    break
  }
  report_checks -path_delay min -scenes $corner -to $pins -format full_clock_expanded -digits 2
}

if {[env_var_equals ECO_FIX_ROUTE 1]} {
  source [file join [file dirname [info script]] eco_route_changed.tcl]
  write_db $::env(ECO_FIX_OUTPUT)
}
