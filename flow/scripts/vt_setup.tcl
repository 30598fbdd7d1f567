set mode $::env(ECO_SETUP_MODE)
if {$mode ni {func shift}} {
  utl::error FLW 1010 "vt setup: unknown mode $mode"
}
# the target stands 3 ps above release 1.1's worst setup (+11.0 ps), for the
# difference between this session's timing and sign-off's
set target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 14.0}]
set hold_floor [expr {[info exists ::env(ECO_SETUP_HOLD_FLOOR)] ? $::env(ECO_SETUP_HOLD_FLOOR) : 5.0}]
# the slew guard of vt_swap.tcl, 20 ps below Liberty's 320 ps
set slew_guard [expr {[info exists ::env(ECO_SETUP_SLEW_GUARD)] ? $::env(ECO_SETUP_SLEW_GUARD) : 300.0}]
set choose [expr {[info exists ::env(ECO_SETUP_CHOOSE)] ? $::env(ECO_SETUP_CHOOSE) : 1}]
set slack_tolerance 0.05
set gain_least 0.1
set started [clock seconds]

# libraries, one scene a corner; typical serves only the clock-pin slew
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast typical
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner typical $lib
}
read_db $::env(ECO_SETUP_INPUT)
set block [ord::get_db_block]

# extracted parasitics of the input, as vt_swap.tcl extracts them; only
# masters change here, so the output has the same
set spef $::env(ECO_SETUP_SPEF)
if {![file exists $spef]} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef.partial
  file rename -force $spef.partial $spef
}
foreach corner {slow fast typical} {
  read_spef -corner $corner $spef
}

# constraints of the mode
# the parasitics are read again after the SDC, since the port budgets'
# reference register is found on the extracted tree and a load set later is
# timed wrongly
set ::env(PADL_SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? "flow/constraints/padl_shift.sdc" : $::env(PADL_SDC)}]
set_propagated_clock [all_clocks]
foreach corner {slow fast typical} {
  read_spef -corner $corner $spef
}

# open clock gates in shift, as the hold ECO holds them
suppress_message STA 1521
set enables {}
foreach gate [get_cells -hierarchical -filter {ref_name =~ ICG*} *] {
  set enable [get_pins [get_full_name $gate]/SE]
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    lappend enables $enable
  }
}
if {[llength $enables]} {
  set_case_analysis 0 $enables
}

# transmit ports are judged with one corner loaded a session by tx_window.tcl
proc judged {pin} {
  return [expr {![string match {tx_data*} [get_full_name $pin]]}]
}

proc db_name {cell} {
  set inst [sta::sta_to_db_inst $cell]
  return [expr {$inst eq "NULL" ? "" : [$inst getName]}]
}

proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

# judged endpoints of one scene and side below a bound: name -> slack. A path
# end lives only until the next search, so it is read at once
proc short_endpoints {scene side bound} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $bound] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path_end slack]
    if {[judged $pin] && (![dict exists $found $name] || $slack < [dict get $found $name])} {
      dict set found $name $slack
    }
  }
  return $found
}

proc worst_of {endpoints} {
  set worst {"" 1e9}
  dict for {name slack} $endpoints {
    if {$slack < [lindex $worst 1]} {
      set worst [list $name $slack]
    }
  }
  return $worst
}

# setup deficit at SS: the sum of every endpoint's shortfall against the target
proc deficit {endpoints} {
  global target
  set sum 0.0
  dict for {name slack} $endpoints {
    set sum [expr {$sum + max(0.0, $target - $slack)}]
  }
  return $sum
}

# worst judged slack of each scene and side, with its endpoint
proc worst_figures {} {
  set figures {}
  foreach scene {slow fast} {
    foreach side {max min} {
      set worst {"" ""}
      foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100 \
          -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_property $path_end endpoint]
        if {[judged $pin]} {
          set worst [list [get_property $path_end slack] [get_full_name $pin]]
          break
        }
      }
      dict set figures "$scene $side" $worst
    }
  }
  return $figures
}

# guards besides setup at SS: hold at both corners no lower than its own
# value before the ECO or the floor, whichever is lower, and setup at FF no
# lower than its own or the target
set guards [list [list fast min $hold_floor] [list slow min $hold_floor] [list fast max $target]]
set baseline {}
foreach guard $guards {
  lassign $guard scene side bound
  dict set baseline "$scene $side" [short_endpoints $scene $side $bound]
}
set setup_before [short_endpoints slow max $target]
set before [worst_figures]
if {[dict size $setup_before]} {
  utl::info FLW 1011 [format "vt setup: %s baseline read, %d endpoints below %.1f ps at SS, worst %.2f ps at %s" \
    $mode [dict size $setup_before] $target {*}[lreverse [worst_of $setup_before]]]
} else {
  utl::info FLW 1011 [format "vt setup: %s baseline read, no endpoint below %.1f ps at SS" $mode $target]
}

proc guard_failures {} {
  global guards baseline slack_tolerance
  set failures {}
  foreach guard $guards {
    lassign $guard scene side bound
    set known [dict get $baseline "$scene $side"]
    dict for {name slack} [short_endpoints $scene $side $bound] {
      set floor [expr {[dict exists $known $name] ? min($bound, [dict get $known $name]) : $bound}]
      if {$slack < $floor - $slack_tolerance} {
        lappend failures [list $scene $side $name $slack $floor]
      }
    }
  }
  return $failures
}

# masters
# a swap is allowed only between masters of one footprint: size, site,
# symmetry, pins and their shapes and the obstructions must be identical,
# and the threshold implant is the one layer allowed to differ
proc layer_of {box} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    return via
  }
  return [expr {[$layer getType] eq "IMPLANT" ? "implant" : [$layer getName]}]
}

proc shapes {master} {
  set found [list [$master getWidth] [$master getHeight] [$master getSymmetryX] [$master getSymmetryY] \
                 [[$master getSite] getName]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [layer_of $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend found [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
  }
  set boxes {}
  foreach box [$master getObstructions] {
    lappend boxes [list [layer_of $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend found [lsort $boxes]
  return $found
}

# one flavour lower: RVT to LVT, LVT to SLVT
proc lower_twin {name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavour]} {
    return ""
  }
  set lower [expr {$flavour eq "R" ? "L" : "SL"}]
  set target [[ord::get_db] findMaster $stem$lower]
  if {$target eq "NULL" || [get_lib_cells -quiet */$stem$lower] eq ""} {
    return ""
  }
  if {[shapes [[ord::get_db] findMaster $name]] ne [shapes $target]} {
    return ""
  }
  return $target
}

proc flavour {name} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> found]} {
    return $found
  }
  return ""
}

# SLVT share by the clock report's count: fillers, decaps, taps and macros
# left out
proc slvt_count {} {
  global block
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
      continue
    }
    incr cells
    if {[flavour $name] eq "SL"} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}
set slvt_before [lindex [slvt_count] 0]

# held cells
# the transmit ports' fan-in with its clock, and the other loads of the
# transmit cells' nets, since their pin capacitance changes with the flavour
# and the transmit ports are not judged in this session
set held {}
set sta_cells {}
foreach cell [get_cells -hierarchical *] {
  dict set sta_cells [db_name $cell] $cell
}
proc hold_cells {cells reason} {
  global held
  foreach cell $cells {
    set name [db_name $cell]
    if {$name ne "" && ![dict exists $held $name]} {
      dict set held $name $reason
    }
  }
}
hold_cells [get_fanin -flat -only_cells -to [get_ports {tx_data* tx_clk_out*}]] transmit
set clock_pins {}
foreach name [dict keys $held] {
  foreach pin [get_pins -of_objects [dict get $sta_cells $name] -filter "direction==input"] {
    if {[sta::is_clock $pin]} {
      lappend clock_pins $pin
    }
  }
}
hold_cells [get_fanin -flat -only_cells -to $clock_pins] transmit
foreach name [dict keys $held] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set load_name [[$load getInst] getName]
      if {![dict exists $held $load_name]} {
        dict set held $load_name neighbour
      }
    }
  }
}

# every cell with a pin that carries a clock, or on a net of the clock type,
# is held: flops, clock gates and tree cells would change the tree's load or
# delay, and the clock-pin slew must not move
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    hold_cells [$pin instance] clock
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $held $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set held $name clock
      break
    }
  }
}

# data cells with a lower twin
set twins {}
dict for {name cell} $sta_cells {
  if {[dict exists $held $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    dict set twins $master [lower_twin $master]
  }
}
utl::info FLW 1012 "vt setup: [dict size $held] cells held"

# clock-pin slew at TT, before and after
set typical [list [sta::find_scene typical]]
proc clock_pin_slews {} {
  global typical
  set slews {}
  foreach pin [all_registers -clock_pins] {
    set worst 0.0
    foreach vertex [$pin vertices] {
      foreach rf {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $rf $typical max 0 6])}]
      }
    }
    dict set slews [get_full_name $pin] $worst
  }
  return $slews
}
set slews_before [clock_pin_slews]

# pins of every net of a cell over the slew guard at any corner
proc slew_failure {name} {
  global sta_cells slew_guard
  foreach pin [get_pins -of_objects [dict get $sta_cells $name]] {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach other [get_pins -quiet -of_objects $net] {
        set slew [get_property $other slew_max]
        if {$slew ne "" && $slew > $slew_guard} {
          return "[get_full_name $other] at [format %.1f $slew] ps"
        }
      }
    }
  }
  return ""
}

set swapped {}
proc swap {name master} {
  global block
  [$block findInst $name] swapMaster $master
}

proc endpoint_slack {name} {
  set path_end [lindex [find_timing_paths -path_delay max -scenes slow -to [endpoint_object $name] \
    -group_path_count 1 -endpoint_path_count 1] 0]
  return [expr {$path_end eq "" ? 1e9 : [get_property $path_end slack]}]
}

# cells of an endpoint's worst path at SS, each with why it can or cannot
# take a lower threshold
proc path_cells {name} {
  global held twins block swapped refusals
  set path_end [lindex [find_timing_paths -path_delay max -scenes slow -to [endpoint_object $name] \
    -group_path_count 1 -endpoint_path_count 1] 0]
  set found {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [db_name [$pin instance]]
    if {$cell eq "" || [dict exists $found $cell]} {
      continue
    }
    set master [[[$block findInst $cell] getMaster] getName]
    if {[dict exists $held $cell]} {
      set status "held, [dict get $held $cell]"
    } elseif {[dict exists $swapped $cell]} {
      set status swapped
    } elseif {[dict exists $refusals $cell]} {
      set status "refused, [dict get $refusals $cell]"
    } elseif {![dict exists $twins $master] || [dict get $twins $master] eq ""} {
      set status "no lower flavour"
    } else {
      set status candidate
    }
    dict set found $cell [list $master $status]
  }
  return $found
}

proc path_candidates {name} {
  set found {}
  dict for {cell entry} [path_cells $name] {
    if {[lindex $entry 1] eq "candidate"} {
      lappend found $cell
    }
  }
  return $found
}

# the first broken guard after a swap, or nothing
proc guard_reason {name} {
  set failure [slew_failure $name]
  if {$failure ne ""} {
    return "slew $failure"
  }
  set failures [guard_failures]
  if {[llength $failures]} {
    lassign [lindex $failures 0] scene side endpoint slack floor
    return [format "%s %s at %s, %.2f ps against %.2f" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
      $endpoint $slack $floor]
  }
  return ""
}

# one swap, judged: the setup deficit at SS falls, the worst SS slack does
# not, and the guards and the slew guard hold; otherwise it is taken back
set refusals {}
proc try_swap {name} {
  global block twins swapped refusals gain_least slack_tolerance setup_now
  set inst [$block findInst $name]
  set from [$inst getMaster]
  swap $name [dict get $twins [$from getName]]
  set reason [guard_reason $name]
  set setup_after {}
  if {$reason eq ""} {
    set setup_after [short_endpoints slow max $::target]
    set worst_now [lindex [worst_of $setup_now] 1]
    set worst_after [lindex [worst_of $setup_after] 1]
    if {[deficit $setup_after] > [deficit $setup_now] - $gain_least || $worst_after < min($worst_now, $::target) - $slack_tolerance} {
      set reason [format "setup deficit %.2f to %.2f ps, worst %.2f to %.2f ps" \
        [deficit $setup_now] [deficit $setup_after] $worst_now $worst_after]
    }
  }
  if {$reason ne ""} {
    swap $name $from
    dict set refusals $name $reason
    return 0
  }
  dict set swapped $name [list [$from getName] [[$inst getMaster] getName]]
  set setup_now $setup_after
  return 1
}

# a list from an earlier session is judged first, one swap at a time
set setup_now $setup_before
set listed [expr {[info exists ::env(ECO_SETUP_LIST)] && $::env(ECO_SETUP_LIST) ne ""}]
if {$listed} {
  set list [open $::env(ECO_SETUP_LIST)]
  set entries [split [string trim [read $list]] \n]
  close $list
  foreach line $entries {
    lassign [regexp -inline -all {\S+} $line] name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from || ![dict exists $twins $from]
        || [dict get $twins $from] eq "" || [[dict get $twins $from] getName] ne $to} {
      utl::error FLW 1013 "vt setup: $name is no $from or has no twin $to"
    }
    swap $name [dict get $twins $from]
    set reason [guard_reason $name]
    if {$reason eq ""} {
      set setup_after [short_endpoints slow max $target]
      dict for {endpoint slack} $setup_after {
        set floor [expr {[dict exists $setup_before $endpoint] ? min($target, [dict get $setup_before $endpoint]) : $target}]
        if {$slack < $floor - $slack_tolerance} {
          set reason "slow setup at $endpoint, [format %.2f $slack] ps against [format %.2f $floor]"
          break
        }
      }
    }
    if {$reason ne ""} {
      swap $name [[ord::get_db] findMaster $from]
      dict set refusals $name $reason
      utl::info FLW 1014 "vt setup: listed $name from $from to $to taken back in $mode, $reason"
      continue
    }
    set setup_now $setup_after
    dict set swapped $name [list $from $to]
  }
  utl::info FLW 1015 "vt setup: [dict size $swapped] of [llength $entries] listed swaps kept in $mode"
}

# worst endpoint first: the data cells of its worst path are tried one at a
# time, the one that gains most at that endpoint first, until it reaches the
# target or no cell of its path gains
set done {}
set rounds 0
while {$choose} {
  set open {}
  dict for {name slack} $setup_now {
    if {$slack < $target && ![dict exists $done $name]} {
      lappend open [list $name $slack]
    }
  }
  if {![llength $open]} {
    break
  }
  lassign [lindex [lsort -real -index 1 $open] 0] endpoint slack
  incr rounds
  set gains {}
  foreach name [path_candidates $endpoint] {
    set from [[$block findInst $name] getMaster]
    swap $name [dict get $twins [$from getName]]
    set gain [expr {[endpoint_slack $endpoint] - $slack}]
    swap $name $from
    if {$gain > $gain_least} {
      lappend gains [list $name $gain]
    }
  }
  set taken ""
  foreach entry [lsort -real -decreasing -index 1 $gains] {
    lassign $entry name gain
    if {[try_swap $name]} {
      set taken $name
      dict lappend swapped $name [format %.2f $gain] $endpoint
      utl::info FLW 1016 [format "vt setup: %s to %s, %.2f ps gained at %s, %d endpoints left below the target" \
        $name [lindex [dict get $swapped $name] 1] $gain $endpoint [dict size $setup_now]]
      break
    }
    utl::info FLW 1017 "vt setup: $name refused for $endpoint, [dict get $refusals $name]"
  }
  if {$taken eq ""} {
    dict set done $endpoint $slack
    utl::info FLW 1018 [format "vt setup: %s left at %.2f ps, no cell of its worst path gains" $endpoint $slack]
  }
}

set after [worst_figures]
set slews_after [clock_pin_slews]
set slew_moved 0.0
set slew_worst_before 0.0
set slew_worst_after 0.0
dict for {pin slew} $slews_before {
  set slew_worst_before [expr {max($slew_worst_before, $slew)}]
  if {[dict exists $slews_after $pin]} {
    set slew_moved [expr {max($slew_moved, abs([dict get $slews_after $pin] - $slew))}]
    set slew_worst_after [expr {max($slew_worst_after, [dict get $slews_after $pin])}]
  }
}

# report
set report [open $::env(ECO_SETUP_REPORT) a]
puts $report "vt setup, $mode mode, [expr {$listed ? "the list of [file tail $::env(ECO_SETUP_LIST)] judged" : "cells chosen"}]"
puts $report "input [file tail $::env(ECO_SETUP_INPUT)], target $target ps setup at SS, hold floor $hold_floor ps"
puts $report ""
puts $report [format "%-8s %-6s %10s %10s  %s" corner check before after endpoint]
dict for {key entry} $before {
  lassign $key scene side
  puts $report [format "%-8s %-6s %10.2f %10.2f  %s" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
    [lindex $entry 0] [lindex [dict get $after $key] 0] [lindex [dict get $after $key] 1]]
}
puts $report "slack in ps, transmit ports left out"
set left [dict filter $setup_now script {name slack} { expr {$slack < $target} }]
puts $report [format "endpoints below %.1f ps at SS: %d before, %d after" $target [dict size $setup_before] [dict size $left]]
dict for {name slack} $left {
  puts $report [format "  %8.2f  %s, worst path:" $slack $name]
  dict for {cell entry} [path_cells $name] {
    puts $report [format "            %-40s %-24s %s" $cell {*}$entry]
  }
}
puts $report ""

puts $report [format "%-44s %-24s %-24s %8s  %s" cell from to gain endpoint]
foreach name [lsort [dict keys $swapped]] {
  lassign [dict get $swapped $name] from to gain endpoint
  puts $report [format "%-44s %-24s %-24s %8s  %s" $name $from $to $gain $endpoint]
}
puts $report "gain in ps at the endpoint it was chosen for, at SS; none for a listed swap"
set counts {}
dict for {name entry} $swapped {
  dict incr counts "[flavour [lindex $entry 0]] [flavour [lindex $entry 1]]"
}
dict for {key count} $counts {
  puts $report "[lindex $key 0] to [lindex $key 1]: $count cells"
}
puts $report "refused: [dict size $refusals] cells"
dict for {name reason} $refusals {
  puts $report "  $name: $reason"
}

lassign [slvt_count] slvt cells
puts $report [format "SLVT share %.2f%% before, %.2f%% after (%d and %d of %d standard cells)" \
  [expr {100.0 * $slvt_before / $cells}] [expr {100.0 * $slvt / $cells}] $slvt_before $slvt $cells]
puts $report [format "register clock-pin slew at TT: worst %.2f ps before, %.2f ps after, largest change %.3f ps" \
  $slew_worst_before $slew_worst_after $slew_moved]
puts $report "held cells: [dict size $held], rounds: $rounds"
puts $report "run time [expr {[clock seconds] - $started}] s"
puts $report ""
close $report

set list [open $::env(ECO_SETUP_OUTPUT).swaps w]
foreach name [lsort [dict keys $swapped]] {
  puts $list "$name [lrange [dict get $swapped $name] 0 1]"
}
close $list
write_db $::env(ECO_SETUP_OUTPUT)
utl::info FLW 1019 "vt setup: [dict size $swapped] cells swapped in $mode"
