set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0, min($ay1, $by1) - max($ay0, $by0)) > 0}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set mode $::env(PADL_SDC_MODE)

if {$mode eq "func"} {

  # routing layers
  if {$::env(MAX_ROUTING_LAYER) ne "M7" || $::env(MIN_ROUTING_LAYER) ni {M1 M2}} {
    fail "routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not within M1 to M7"
  }
  set top_level [[$tech findLayer M7] getRoutingLevel]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          fail "supply wire of [$net getName] on [$layer getName]"
        }
      }
    }
  }

  # outline and starting utilization, from the floorplan before taps
  set aspect [expr {double([$die dy]) / [$die dx]}]
  if {abs($aspect - $::env(ASPECT_RATIO)) > 0.01 * $::env(ASPECT_RATIO)} {
    fail [format "outline is %.3f times as tall as wide" $aspect]
  }
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db [file join [file dirname $::env(CHECK_ODB)] 2_1_floorplan.odb]
  set start_block [[$start_db getChip] getBlock]
  set used 0.0
  foreach inst [$start_block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + double([$box getDX]) * [$box getDY]}]
  }
  set start_core [$start_block getCoreArea]
  set utilization [expr {100.0 * $used / (double([$start_core dx]) * [$start_core dy])}]
  puts [format "starting utilization %.2f%%" $utilization]
  if {abs($utilization - $::env(START_UTILIZATION)) > 1.0} {
    fail [format "starting utilization %.2f%%, not %s%%" $utilization $::env(START_UTILIZATION)]
  }

  # macros: columns, orientation, legality
  set columns {receive {} replay0 {} replay1 {}}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {[string match *u_rx_buffer* $name]} {
      dict lappend columns receive $inst
    } elseif {[string match *u_replay_buffer*u_tc0_bank* $name]} {
      dict lappend columns replay0 $inst
    } elseif {[string match *u_replay_buffer*u_tc1_bank* $name]} {
      dict lappend columns replay1 $inst
    } else {
      fail "macro $name belongs to no column"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    foreach other $macros {
      if {$other ne $inst && [overlap [corners [$other getBBox]] [corners $box]]} {
        fail "macro $name overlaps [$other getName]"
      }
    }
  }
  set west_of {}
  foreach {column orient pins} {receive R0 west replay0 MY east replay1 R0 west} {
    set insts [dict get $columns $column]
    if {[llength $insts] != 4} {
      fail "$column column has [llength $insts] macros"
      continue
    }
    set xs [lsort -unique [lmap inst $insts {[$inst getBBox] xMin}]]
    if {[llength $xs] != 1} {
      fail "$column column is not aligned"
    }
    lappend west_of [lindex $xs 0]
    set bottom [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] yMin}]]
    set top [tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] yMax}]]
    set height [expr {[lindex [lsort -integer [lmap inst $insts {[$inst getBBox] getDY}]] 0] * 4}]
    if {$top - $bottom != $height} {
      fail "$column column is not one stack"
    }
    if {abs(($top + $bottom) - ([$die yMin] + [$die yMax])) > 2 * 270} {
      fail [format "$column column is not centred (%.3f to %.3f um)" [um $bottom] [um $top]]
    }
    foreach inst $insts {
      if {[$inst getOrient] ne $orient} {
        fail "[$inst getName] is [$inst getOrient], so its pins do not face $pins"
      }
    }

    # keep-outs: no cell within the macros' row halo, a soft blockage before the pins
    set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
    set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
    set left [expr {[lindex $xs 0] - $halo_x}]
    set right [expr {[lindex $xs 0] + [[[lindex $insts 0] getBBox] getDX] + $halo_x}]
    set keep_out [list $left [expr {$bottom - $halo_y}] $right [expr {$top + $halo_y}]]
    set face [expr {$pins eq "west" ? [lindex $xs 0] : [lindex $xs 0] + [[[lindex $insts 0] getBBox] getDX]}]
    set reserved 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [$box yMin] <= $bottom && [$box yMax] >= $top && [$box getDX] >= $dbu
          && (($pins eq "west" && [$box xMax] == $face) || ($pins eq "east" && [$box xMin] == $face))} {
        set reserved 1
      }
    }
    if {!$reserved} {
      fail "$column column has no room kept before its pins"
    }
    dict set keep_outs $column $keep_out
  }
  if {[llength $west_of] == 3 && $west_of ne [lsort -integer $west_of]} {
    fail "columns are not in the order receive, replay class 0, replay class 1"
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [corners [$inst getBBox]]
    dict for {column keep_out} $keep_outs {
      if {[overlap $keep_out $box]} {
        fail "[$inst getName] lies in the keep-out of the $column column"
      }
    }
  }

  # pin sides and order
  proc side {name} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    if {[$box xMin] == [$die xMin]} {
      return west
    } elseif {[$box xMax] == [$die xMax]} {
      return east
    } elseif {[$box yMax] == [$die yMax]} {
      return north
    } elseif {[$box yMin] == [$die yMin]} {
      return south
    }
    return inside
  }
  proc height {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set sides {
    {rx_* tx_* phy_*} west
    {net_* core_clk core_rst_n} east
    {aclk aresetn s_axi_*} north
    {scan_*} south
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set expected ""
    foreach {patterns edge} $sides {
      foreach pattern $patterns {
        if {$expected eq "" && [string match $pattern $name]} {
          set expected $edge
        }
      }
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      fail "pin $name is not placed"
    } elseif {[side $name] ne $expected} {
      fail "pin $name is on the [side $name] side, not $expected"
    } elseif {![llength [[lindex [$bterm getBPins] 0] getBoxes]]} {
      fail "pin $name has no shape"
    }
  }
  proc span {pattern} {
    set heights [lmap port [get_ports $pattern] {height [get_name $port]}]
    return [list [tcl::mathfunc::min {*}$heights] [tcl::mathfunc::max {*}$heights]]
  }
  set previous ""
  foreach group {{rx_data0[*]} {tx_data0[*]} tx_clk {tx_data1[*]} {rx_data1[*]}} {
    lassign [span $group] low high
    if {$previous ne "" && $high >= $previous} {
      fail "west pins of $group are out of lane order"
    }
    set previous $low
  }
  foreach {data clock} {rx_data0 rx_clk0 tx_data0 tx_clk_out0 tx_data1 tx_clk_out1 rx_data1 rx_clk1} {
    set above 0
    set below 0
    foreach port [get_ports "$data\[*\]"] {
      if {[height [get_name $port]] > [height $clock]} {
        incr above
      } else {
        incr below
      }
    }
    if {abs($above - $below) > 1} {
      fail "$clock is not in the middle of $data ($above above, $below below)"
    }
  }
  lassign [span {net_tx_*}] tx_low tx_high
  lassign [span {net_rx_*}] rx_low rx_high
  foreach port {core_clk core_rst_n} {
    if {[height $port] >= $tx_low || [height $port] <= $rx_high} {
      fail "$port is not between the two streams"
    }
  }

  # supplies
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL" || ![llength [[$block findNet $net] getBTerms]]} {
      fail "$net has no block pin"
    } elseif {[catch {check_power_grid -net $net} message]} {
      fail "power grid of $net: $message"
    }
  }

  # scan chains
  proc net_after_buffers {net} {
    set found {}
    set waiting [list $net]
    while {[llength $waiting]} {
      set waiting [lassign $waiting net]
      lappend found $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend waiting [[$inst findITerm Y] getNet]
        }
      }
    }
    return $found
  }
  proc net_before_buffers {net} {
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        return $net
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return ""
      }
      if {[llength [$net getBTerms]]} {
        return [[lindex [$net getBTerms] 0] getName]
      }
      set next ""
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          set next [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
          set next [$inst findITerm A]
        }
      }
      if {$next eq ""} {
        return ""
      }
      set iterm $next
    }
    return ""
  }
  set scan_enable [net_before_buffers [[$block findBTerm scan_en] getNet]]
  set on_chain {}
  set lengths {}
  foreach {chain clock} {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 aclk 5 rx_clk0 6 rx_clk1 7 tx_clk} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set ended 0
    while {[llength $members] < 100000} {
      set next {}
      set out 0
      foreach part [net_after_buffers $net] {
        foreach iterm [$part getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend next [$iterm getInst]
          }
        }
        foreach bterm [$part getBTerms] {
          if {[$bterm getName] eq "scan_out\[$chain\]"} {
            set out 1
          }
        }
      }
      if {$out && ![llength $next]} {
        set ended 1
        break
      }
      if {[llength $next] != 1} {
        fail "chain $chain forks or breaks after [llength $members] flops"
        break
      }
      set inst [lindex $next 0]
      lappend members $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {!$ended} {
      continue
    }
    set falling 0
    set rising_seen 0
    foreach inst $members {
      dict incr on_chain [$inst getName]
      set port [clock_port [$inst findITerm CLK]]
      if {$port ne $clock} {
        fail "chain $chain on $clock holds [$inst getName] from $port"
      }
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        incr falling
        if {$rising_seen} {
          fail "chain $chain has a falling-edge flop after a rising-edge one"
        }
      } else {
        set rising_seen 1
      }
      if {[net_before_buffers [[$inst findITerm SE] getNet]] ne $scan_enable} {
        fail "[$inst getName] has its scan enable off scan_en"
      }
    }
    if {[string match rx_clk* $clock] && $falling != 32} {
      fail "chain $chain starts with $falling falling-edge flops, not 32"
    }
    if {[string match *sync_meta* [[lindex $members end] getName]]} {
      fail "chain $chain ends on a synchronizer's first stage"
    }
    dict set lengths $chain [llength $members]
  }
  puts "scan chain lengths: $lengths"
  set core_lengths [lmap chain {0 1 2 3} {expr {[dict exists $lengths $chain] ? [dict get $lengths $chain] : 0}}]
  if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "core_clk chains are unbalanced: $core_lengths"
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [dict get $on_chain [$inst getName]] != 1} {
      fail "[$inst getName] is on [dict get $on_chain [$inst getName]] chains"
    }
    if {[regexp {^DFF[HL]} $master]} {
      fail "[$inst getName] is a $master, not a scan flop"
    }
    if {[string match ICG* $master] && [net_before_buffers [[$inst findITerm SE] getNet]] ne $scan_enable} {
      fail "clock gate [$inst getName] has its test enable off scan_en"
    }
  }
}

# constraints of the mode: every name matches, every endpoint is timed
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command padl_$command
  proc $command {args} [format {
    set found [padl_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "%1$s $args"
    }
    return $found
  } $command]
}
read_sdc $::env(PADL_SDC)
foreach pattern $unmatched {
  fail "$mode: $pattern matches nothing"
}
# the forwarded clocks' ports are clock sources, not endpoints; and since an
# endpoint needs timing in one mode only, func is held to every endpoint and
# shift, whose open clock gates pass no edge in the timer, only to its loops
# and generated clocks
set exempt [lmap port [get_ports {tx_clk_out0 tx_clk_out1}] {get_name $port}]
set kinds {loops {0 0 0 0 0 1 0} generated {0 0 0 0 0 0 1}}
if {$mode eq "func"} {
  lappend kinds unclocked {0 0 0 1 0 0 0} unconstrained {0 0 0 0 1 0 0}
}
foreach {kind flags} $kinds {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach pin [lrange $finding 1 end] {
      if {$pin ni $exempt} {
        fail "$mode: $kind $pin"
      }
    }
  }
}

if {[llength $failures]} {
  puts "check_place: [llength $failures] failures in $mode"
  exit 1
}
puts "check_place: $mode clean"
