# transmit window of the power ECO: the flavour of the forwarded clocks' delay
# cells and of the data pins' paths, after the threshold-voltage swap. Each
# lane's data leave on the same tx_clk edge as its forwarded clock, so a delay
# cell of the forwarded clock moves the lane's hold and setup margins at the
# pins against each other, and a cell on a pin's path moves that pin's. The cells are
# chosen at SS (ECO_TXW_STEP=choose) and the result is judged at
# each corner in a session of its own (ECO_TXW_STEP=judge), because with
# several corners loaded a generated clock's latency mixes them. No cell moves
# and no wire changes here: only masters of one footprint are swapped.
set step $::env(ECO_TXW_STEP)
set corner $::env(ECO_TXW_CORNER)
if {$step ni {choose judge} || $corner ni {slow typical fast} || ($step eq "choose" && $corner ne "slow")} {
  utl::error FLW 980 "tx window: step $step at corner $corner is not a step of this script"
}
# a lane's setup or hold margin at the pins may not fall below the lower of
# its own before the step and this floor, which stands 1 ps above release
# 1.1's worst setup (+11.0 ps, lane 1's window at SS)
set floor [expr {[info exists ::env(ECO_TXW_FLOOR)] ? $::env(ECO_TXW_FLOOR) : 12.0}]
# a move must widen the lane's narrower margin, or else its wider one, by this
# much
set gain 0.5

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
set libs [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
foreach lib [dict get $libs $corner] {
  read_liberty -corner $corner $lib
}
# choose starts from the swap's database; judge reads the chosen one, whose
# margins are then read before any swap in the session, and the swaps are
# taken back for the margins before the step
read_db [expr {$step eq "choose" ? $::env(ECO_TXW_INPUT) : $::env(ECO_TXW_OUTPUT)}]
set block [ord::get_db_block]
set spef $::env(ECO_TXW_SPEF)
if {![file exists $spef]} {
  utl::error FLW 981 "tx window: no parasitics at $spef (the swap's extraction; the swap changes no wire)"
}
read_spef $spef
set ::env(PADL_SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PADL_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# worst hold and setup slack of a lane's data pins, in ps, and the pins that
# give them
proc lane_margins {lane} {
  set worst [dict create min {1e9 ""} max {1e9 ""}]
  foreach port [get_ports tx_data${lane}*] {
    foreach side {min max} {
      set path_end [lindex [find_timing_paths -path_delay $side -to $port -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path_end eq ""} {
        utl::error FLW 982 "tx window: no [expr {$side eq "min" ? "hold" : "setup"}] path to [get_full_name $port]"
      }
      set slack [get_property $path_end slack]
      if {$slack < [lindex [dict get $worst $side] 0]} {
        dict set worst $side [list $slack [get_full_name $port]]
      }
    }
  }
  return [list {*}[dict get $worst min] {*}[dict get $worst max]]
}

# a forwarded clock's latency is kept apart from the delay calculation, and a
# swap in its source path leaves it stale until the arrivals are found anew
proc retime {} {
  sta::delays_invalid
  sta::arrivals_invalid
}

proc swap_to {inst master_name} {
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  retime
}

# the delay cells of each forwarded clock, placed by cts_forward.tcl
proc chain {lane} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match "clkdelay_tx_fwd${lane}_*" [$inst getName]]} {
      lappend cells $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
}

# the cells of a data pin's path: its launch flop, inverter and port buffer
proc pin_cells {port_name} {
  set cells {}
  foreach cell [get_fanin -flat -only_cells -to [get_ports $port_name]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      lappend cells $inst
    }
  }
  if {![llength $cells]} {
    utl::error FLW 987 "tx window: no cells on the path to $port_name"
  }
  return $cells
}

proc flavours {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> stem flavour]} {
    return {}
  }
  set found {}
  foreach other {SL L R} {
    if {$other ne $flavour && [[ord::get_db] findMaster $stem$other] ne "NULL" && [get_lib_cells -quiet */$stem$other] ne ""} {
      lappend found $stem$other
    }
  }
  return $found
}

set report [open $::env(ECO_TXW_REPORT) a]
if {$step eq "choose"} {
  set moves {}
  puts $report "transmit window, forwarded-clock delay cells and the worst pins' flops, inverters and port buffers, chosen at SS in func (floor $floor ps)"
  puts $report [format "%-5s %-32s %-22s %-22s %9s %9s" lane cell from to hold setup]
  foreach lane {0 1} {
    lassign [lane_margins $lane] hold hold_pin setup setup_pin
    puts $report [format "%-5s %-32s %-22s %-22s %9.2f %9.2f" $lane "(start)" "" "" $hold $setup]
    # best first: each round takes the one swap that widens the lane's
    # narrower margin most, or else its wider one, and keeps both at or above
    # their floors. A delay cell of the forwarded clock moves every pin of the
    # lane; a cell on the path of the pin with the worst hold or setup moves
    # that pin. A port buffer alone moved lane 1's worst setup pin by 6 to 8
    # ps, more than its hold could give, so the flop and inverter are tried too
    while {1} {
      set low [expr {min($hold, $setup)}]
      set high [expr {max($hold, $setup)}]
      set best ""
      set candidates [chain $lane]
      foreach pin [lsort -unique [list $hold_pin $setup_pin]] {
        lappend candidates {*}[pin_cells $pin]
      }
      foreach inst $candidates {
        set from [[$inst getMaster] getName]
        foreach to [flavours $from] {
          swap_to $inst $to
          set result [lane_margins $lane]
          swap_to $inst $from
          lassign $result new_hold - new_setup -
          if {$new_hold < min($hold, $floor) - 1e-3 || $new_setup < min($setup, $floor) - 1e-3} {
            continue
          }
          set new_low [expr {min($new_hold, $new_setup)}]
          set new_high [expr {max($new_hold, $new_setup)}]
          if {!($new_low > $low + $gain || ($new_low >= $low - 1e-3 && $new_high > $high + $gain))} {
            continue
          }
          if {$best eq "" || $new_low > [lindex $best 0] + 1e-3 ||
              (abs($new_low - [lindex $best 0]) <= 1e-3 && $new_high > [lindex $best 1])} {
            set best [list $new_low $new_high $inst $from $to $result]
          }
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best - - inst from to result
      lassign $result hold hold_pin setup setup_pin
      swap_to $inst $to
      lappend moves [list [$inst getName] $from $to]
      puts $report [format "%-5s %-32s %-22s %-22s %9.2f %9.2f" $lane [$inst getName] $from $to $hold $setup]
      utl::info FLW 983 [format "tx window: lane %d, %s from %s to %s, hold %.2f ps at %s, setup %.2f ps at %s" \
        $lane [$inst getName] $from $to $hold $hold_pin $setup $setup_pin]
    }
  }
  puts $report "slack in ps at the lane's worst pin; the lane keeps its cells once no swap widens its narrower margin, or else its wider one, by $gain ps"
  puts $report ""
  set list [open $::env(ECO_TXW_OUTPUT).swaps w]
  foreach move $moves {
    puts $list [join $move " "]
  }
  close $list
  write_db $::env(ECO_TXW_OUTPUT)
  utl::info FLW 984 "tx window: [llength $moves] cells swapped"
} else {
  # the chosen database against the swap's, at one corner: no lane margin
  # falls below the lower of its own before and the floor
  set after {}
  foreach lane {0 1} {
    dict set after $lane [lane_margins $lane]
  }
  set list [open $::env(ECO_TXW_OUTPUT).swaps]
  set moves [split [string trim [read $list]] "\n"]
  close $list
  foreach move $moves {
    if {[llength $move] != 3} {
      continue
    }
    lassign $move name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $to} {
      utl::error FLW 985 "tx window: $name is not the $to that the list gives"
    }
    swap_to $inst $from
  }
  set failed 0
  puts $report "transmit window at $::env(ECO_TXW_CORNER) in func, before and after the swap (floor $floor ps)"
  puts $report [format "%-5s %9s %9s %9s %9s  %s" lane "hold" "" "setup" "" verdict]
  foreach lane {0 1} {
    lassign [lane_margins $lane] hold - setup -
    lassign [dict get $after $lane] new_hold - new_setup -
    set ok [expr {$new_hold >= min($hold, $floor) - 1e-3 && $new_setup >= min($setup, $floor) - 1e-3}]
    if {!$ok} {
      set failed 1
    }
    puts $report [format "%-5s %9.2f %9.2f %9.2f %9.2f  %s" $lane $hold $new_hold $setup $new_setup [expr {$ok ? "pass" : "FAIL"}]]
  }
  puts $report "slack in ps at the lane's worst pin, before and after"
  puts $report ""
  close $report
  if {$failed} {
    utl::error FLW 986 "tx window: a lane's margin at $corner fell below its floor"
  }
  set stamp [open $::env(ECO_TXW_OUTPUT).$corner w]
  puts $stamp pass
  close $stamp
  exit
}
close $report
