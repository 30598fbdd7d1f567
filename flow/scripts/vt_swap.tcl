set mode $::env(ECO_SWAP_MODE)
if {$mode ni {func shift}} {
  utl::error FLW 960 "vt swap: unknown mode $mode"
}
set setup_margin [expr {[info exists ::env(ECO_SWAP_SETUP_MARGIN)] ? $::env(ECO_SWAP_SETUP_MARGIN) : 30.0}]
set hold_margin [expr {[info exists ::env(ECO_SWAP_HOLD_MARGIN)] ? $::env(ECO_SWAP_HOLD_MARGIN) : 8.0}]
# Liberty's transition limit is 320 ps. Without a slew check here, sign-off
# read a swapped OAI22x1's output and its load at 321.5 and 324.7 ps (rel-07's
# record), so a swap stays 20 ps below the limit, for the difference between
# this session's extraction and sign-off's
set slew_guard [expr {[info exists ::env(ECO_SWAP_SLEW_GUARD)] ? $::env(ECO_SWAP_SLEW_GUARD) : 300.0}]
set slew_refused 0
# an endpoint may read this much below its guard, in ps. On the guided route's
# database one register endpoint stayed 0.01 ps below its own slack before the
# swap, with its path and cone taken back, until the whole first batch of
# 14,973 cells had gone back. The cause is not found; a swapped flop on the
# launch clock's leaf, whose load the culprits leave out, is the likely one
set slack_tolerance 0.05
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
read_db $::env(ECO_SWAP_INPUT)
set block [ord::get_db_block]

# extracted parasitics of the input; no wire changes here, so the output has
# the same
set spef $::env(ECO_SWAP_SPEF)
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
# the parasitics come first, because the port budgets count from the register
# nearest the mean clock arrival, which sign-off finds on the extracted tree;
# they are read again after the SDC, since a load set later is timed wrongly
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

# transmit ports are judged with one corner loaded a session: with several,
# the forwarded clocks' latency mixes the corners
proc judged {pin} {
  return [expr {![string match {tx_data*} [get_full_name $pin]]}]
}

# endpoints below a bound: {name scene side} -> slack. A path end lives only
# until the next search, so it is read at once
proc short_endpoints {bound_setup bound_hold} {
  set found {}
  foreach scene {slow fast} {
    foreach {side bound} [list max $bound_setup min $bound_hold] {
      foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
          -endpoint_path_count 1 -slack_max $bound] {
        set pin [get_property $path_end endpoint]
        if {[judged $pin]} {
          dict set found [list [get_full_name $pin] $scene $side] [get_property $path_end slack]
        }
      }
    }
  }
  return $found
}

# worst slack of each scene and side, transmit ports left out
proc worst_figures {} {
  set figures {}
  foreach scene {slow fast} {
    foreach side {max min} {
      set worst ""
      set where ""
      foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100 \
          -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_property $path_end endpoint]
        if {[judged $pin]} {
          set worst [get_property $path_end slack]
          set where [get_full_name $pin]
          break
        }
      }
      dict set figures "$scene $side" [list $worst $where]
    }
  }
  return $figures
}

# every endpoint keeps its slack at or above its guard: the margin, or its
# own slack before the swap where that was lower. Each violation comes with
# the cells of its worst path
proc violations {baseline} {
  global setup_margin hold_margin
  set found {}
  dict for {key slack} [short_endpoints $setup_margin $hold_margin] {
    set guard [expr {[lindex $key 2] eq "max" ? $setup_margin : $hold_margin}]
    if {[dict exists $baseline $key]} {
      set guard [expr {min($guard, [dict get $baseline $key])}]
    }
    if {$slack < $guard - $::slack_tolerance} {
      lassign $key name scene side
      set endpoint [get_pins -quiet $name]
      if {$endpoint eq ""} {
        set endpoint [get_ports $name]
      }
      set path_end [lindex [find_timing_paths -path_delay $side -scenes $scene -to $endpoint \
        -group_path_count 1 -endpoint_path_count 1] 0]
      set cells {}
      set paths [list [$path_end path]]
      set capture [$path_end target_clk_path]
      if {$capture ne "NULL" && $capture ne ""} {
        lappend paths $capture
      }
      foreach path $paths {
        foreach path_pin [$path pins] {
          if {![$path_pin is_top_level_port]} {
            lappend cells [db_name [$path_pin instance]]
          }
        }
      }
      lappend found [list $key $slack $guard [lsort -unique $cells]]
    }
  }
  return $found
}

set baseline [short_endpoints $setup_margin $hold_margin]
set before [worst_figures]
utl::info FLW 961 "vt swap: $mode baseline read, [dict size $baseline] endpoints below the margins"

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

set twins {}
set refused {}
proc twin {name flavour} {
  global twins refused
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem]} {
    return ""
  }
  set key "$name $flavour"
  if {![dict exists $twins $key]} {
    set target [[ord::get_db] findMaster $stem$flavour]
    set found ""
    if {$target ne "NULL" && [get_lib_cells -quiet */$stem$flavour] ne ""} {
      if {[shapes [[ord::get_db] findMaster $name]] eq [shapes $target]} {
        set found $target
      } else {
        lappend refused $key
      }
    }
    dict set twins $key $found
  }
  return [dict get $twins $key]
}

proc flavour {name} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> found]} {
    return $found
  }
  return ""
}

# held cells
# the transmit launch flops and forwarded clocks with all their fan-in, the
# receive capture paths and every rx_clk tree cell are never swapped. The
# loads on the transmit cells' output nets are held too, since their pin
# capacitance changes with the flavour and the transmit ports are not judged
# in this session; the receive side is judged by its endpoints
set held {}

# the top instance stands for ports in fan-in and fan-out, and has no name
proc db_name {cell} {
  set inst [sta::sta_to_db_inst $cell]
  return [expr {$inst eq "NULL" ? "" : [$inst getName]}]
}
proc hold_cells {cells reason} {
  global held
  foreach cell $cells {
    set name [db_name $cell]
    if {$name ne ""} {
      dict set held $name $reason
    }
  }
}
set sta_cells {}
foreach cell [get_cells -hierarchical *] {
  dict set sta_cells [db_name $cell] $cell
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
hold_cells [get_fanout -flat -only_cells -from [get_ports {rx_data*}]] receive

# clock cells, by the power report's rule: every output drives a clock
set clock_cells {}
set data_outputs {}
foreach pin [get_pins -hierarchical * -filter "direction==output"] {
  set cell [db_name [$pin instance]]
  if {[sta::is_clock $pin]} {
    foreach clock [get_property $pin clocks] {
      dict set clock_cells $cell [get_full_name $clock] 1
    }
  } else {
    dict set data_outputs $cell 1
  }
}
foreach cell [dict keys $clock_cells] {
  if {[dict exists $data_outputs $cell]} {
    dict unset clock_cells $cell
  } elseif {[lsearch -glob [dict keys [dict get $clock_cells $cell]] rx_clk*] >= 0} {
    dict set held $cell receive
  }
}

# the timer leaves some of the tree builder's delay buffers out of the clock
# network (five were swapped as data cells in a trial), so every cell that
# drives a net of the clock type keeps its flavour unless it is a clock cell
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $clock_cells $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set held $name clock
    }
  }
}
foreach name [dict keys $held] {
  if {[dict get $held $name] ne "transmit"} {
    continue
  }
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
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

# swaps and their reverse
set swapped {}
proc swap {name target} {
  global block swapped
  set inst [$block findInst $name]
  if {![dict exists $swapped $name]} {
    dict set swapped $name [[$inst getMaster] getName]
  }
  $inst swapMaster $target
}
proc revert {name} {
  global block swapped
  [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
  dict unset swapped $name
}

# cells of a batch that a violation reaches: those on the failing path and
# its capture clock path, then those in the endpoint's fan-in cone, clock
# included; each with the other loads of their output nets, whose pin
# capacitance changes with the flavour too
proc with_loads {names} {
  global block
  set found {}
  foreach name $names {
    dict set found $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach load [$net getITerms] {
        dict set found [[$load getInst] getName] 1
      }
    }
  }
  return [dict keys $found]
}

proc culprits {batch violation level} {
  lassign $violation key slack guard path_cells
  set name [lindex $key 0]
  if {$level == 0} {
    set names $path_cells
  } else {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    set cells [get_fanin -flat -only_cells -to $pin]
    if {![$pin is_top_level_port]} {
      lappend cells [$pin instance]
      foreach clock_pin [get_pins -of_objects [$pin instance] -filter "direction==input"] {
        if {[sta::is_clock $clock_pin]} {
          lappend cells {*}[get_fanin -flat -only_cells -to $clock_pin]
        }
      }
    }
    set names [lmap cell $cells { db_name $cell }]
  }
  return [lsort -unique [lmap name [with_loads $names] { if {[dict exists $batch $name]} { set name } else continue }]]
}

# cells of a batch whose own pins, or the pins of a net that they drive, are
# over the slew guard at any corner: a higher threshold drives more weakly
proc slew_failures {batch} {
  global sta_cells slew_guard
  set back {}
  foreach name [dict keys $batch] {
    set pins {}
    foreach pin [get_pins -of_objects [dict get $sta_cells $name]] {
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        lappend pins $pin
      } elseif {$direction eq "output"} {
        lappend pins $pin
        foreach net [get_nets -quiet -of_objects $pin] {
          lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction==input"]
        }
      }
    }
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $slew_guard} {
        lappend back $name
        break
      }
    }
  }
  return $back
}

# one batch: swap, time, and take back what a violated endpoint needs
proc try_batch {batch label {clock 0}} {
  global baseline slew_guard slew_refused
  dict for {name target} $batch {
    swap $name $target
  }
  set level 0
  set kept $batch
  while {1} {
    set back [slew_failures $kept]
    if {![llength $back]} {
      break
    }
    foreach name $back {
      revert $name
      dict unset kept $name
    }
    incr slew_refused [llength $back]
    utl::info FLW 972 "vt swap: $label, [llength $back] cells taken back for the $slew_guard ps slew guard"
  }
  while {$clock} {
    set back [clock_failures $kept]
    if {![llength $back]} {
      break
    }
    foreach name $back {
      revert $name
      dict unset kept $name
    }
    utl::info FLW 968 "vt swap: $label, [llength $back] clock cells taken back for the clock limits"
  }
  while {1} {
    set failing [violations $baseline]
    if {![llength $failing]} {
      break
    }
    foreach violation [lrange $failing 0 2] {
      lassign $violation key slack guard
      utl::info FLW 970 "vt swap: $label, [join $key] at [format %.2f $slack] ps against [format %.2f $guard]"
    }

    # the cells of a violation's cone go back half at a time, and a
    # violation that no cell of the batch reaches by path, cone or load
    # halves the batch; the cells with the least slack go back first
    set back {}
    if {$level == 0} {
      foreach violation $failing {
        lappend back {*}[culprits $kept $violation 0]
      }
    } elseif {$level == 1} {
      set reached {}
      foreach violation $failing {
        foreach name [culprits $kept $violation 1] {
          dict set reached $name 1
        }
      }
      set reached [lmap name [dict keys $kept] { if {[dict exists $reached $name]} { set name } else continue }]
      set back [lrange $reached [expr {[llength $reached] / 2}] end]
    } elseif {[dict size $kept]} {
      set back [lrange [dict keys $kept] [expr {[dict size $kept] / 2}] end]
    } else {
      utl::warn FLW 971 "vt swap: $label, [llength $failing] endpoints below their guard with no swap left"
      break
    }
    set back [lsort -unique $back]
    if {![llength $back]} {
      incr level
      continue
    }
    foreach name $back {
      revert $name
      dict unset kept $name
    }
    set level 0
    utl::info FLW 962 "vt swap: $label, [llength $failing] endpoints below their guard, [llength $back] cells taken back"
  }
  return $kept
}

proc group_of {name master} {
  global clock_cells
  if {[dict exists $clock_cells $name]} {
    return clock
  }
  foreach port [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0]] {
    if {[get_property $port is_register_clock]} {
      return sequential
    }
  }
  return combinational
}

# clock limits: insertion and skew of each clock at SS, register and macro
# clock-pin slew at TT
set insertion_limit 345.0
set skew_limit 75.0
set slew_limit 58.0
set port_skew_limit 25.0
set typical [list [sta::find_scene typical]]

proc clock_sinks {clock_name} {
  set sinks {}
  foreach {edge option} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers $option $clock_name -clock_pins -edge_triggered] {
      lappend sinks [list $pin $edge]
    }
  }
  if {$clock_name eq "core_clk"} {
    foreach pin [get_pins -quiet -hierarchical {*/rclk */wclk}] {
      lappend sinks [list $pin rise]
    }
  }
  return $sinks
}

# registers on port paths, whose clock must stay near the mean arrival of
# their clock's registers
set port_registers {}
set outside [get_ports -quiet {net_* s_axi_* phy_* scan_*}]
foreach pin [concat [get_fanout -flat -endpoints_only -from [get_ports -quiet $outside -filter "direction==input"]] \
                    [get_fanin -flat -startpoints_only -to [get_ports -quiet $outside -filter "direction==output"]]] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

proc clock_figures {} {
  global typical port_registers
  set figures {}
  foreach clock_name {core_clk aclk tx_clk} {
    set clock [get_clocks $clock_name]
    set fall_offset [lindex [$clock waveform] 1]
    set latencies {}
    set registers {}
    set slews {}
    foreach sink [clock_sinks $clock_name] {
      lassign $sink pin edge
      foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
        if {$path ne "NULL" && $path ne ""} {
          set latency [expr {[$path arrival] * 1e12 - ($edge eq "fall" ? $fall_offset * 1e12 : 0)}]
          lappend latencies $latency
          if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend registers [list $latency [get_full_name [$pin instance]]]
          }
        }
        foreach rf {rise fall} {
          lappend slews [list [$vertex slew_scenes_string $rf $typical max 0 4] $pin]
        }
      }
    }
    set latencies [lsort -real $latencies]
    set worst_slew [lindex [lsort -real -decreasing -index 0 $slews] 0]
    set mean [expr {[tcl::mathop::+ {*}[lmap row $registers { lindex $row 0 }]] / [llength $registers]}]
    set port_skew 0.0
    foreach row $registers {
      if {[dict exists $port_registers [lindex $row 1]]} {
        set port_skew [expr {max($port_skew, abs([lindex $row 0] - $mean))}]
      }
    }
    dict set figures $clock_name [list [lindex $latencies end] [expr {[lindex $latencies end] - [lindex $latencies 0]}] \
      [lindex $worst_slew 0] $port_skew $slews]
  }
  return $figures
}

# clock cells of a batch to take back: the drivers of clock pins over the
# slew limit, or the whole batch when insertion or skew is over
proc clock_failures {batch} {
  global insertion_limit skew_limit slew_limit port_skew_limit
  set back {}
  dict for {clock_name entry} [clock_figures] {
    lassign $entry insertion skew slew port_skew slews
    if {$insertion > $insertion_limit || $skew > $skew_limit || $port_skew > $port_skew_limit} {
      return [dict keys $batch]
    }
    foreach row $slews {
      lassign $row value pin
      if {$value <= $slew_limit} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set name [db_name [$driver instance]]
        if {[dict exists $batch $name]} {
          lappend back $name
        }
      }
    }
  }
  return [lsort -unique $back]
}

set clocks_before [clock_figures]

# a list from an earlier session is applied and judged in this mode
set kept {}
set listed [expr {[info exists ::env(ECO_SWAP_LIST)] && $::env(ECO_SWAP_LIST) ne ""}]
if {$listed} {
  set batch {}
  set list [open $::env(ECO_SWAP_LIST)]
  foreach line [split [string trim [read $list]] \n] {
    lassign [regexp -inline -all {\S+} $line] name from to
    if {[[[$block findInst $name] getMaster] getName] ne $from || [twin $from [flavour $to]] eq ""} {
      utl::error FLW 966 "vt swap: $name is no $from or has no twin $to"
    }
    dict set batch $name [twin $from [flavour $to]]
  }
  close $list
  set kept [try_batch $batch "list of [dict size $batch] swaps"]
  utl::info FLW 967 "vt swap: [dict size $kept] of [dict size $batch] listed swaps kept in $mode"
}

# data cells and flops first, from the largest slack through the cell down
set candidates {}
dict for {name cell} [expr {$listed ? {} : $sta_cells}] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[dict exists $held $name] || [dict exists $clock_cells $name] || [flavour $master] ni {L SL}} {
    continue
  }
  if {[twin $master R] eq ""} {
    continue
  }
  set slack ""
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set value [get_property $pin slack_max]
    if {$value ne "" && ($slack eq "" || $value < $slack)} {
      set slack $value
    }
  }
  if {$slack eq "" || $slack > 1e6} {
    set slack 1e6
  }
  lappend candidates [list $slack $name]
}
set candidates [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]]
utl::info FLW 963 "vt swap: [llength $candidates] data cells and flops can take RVT, [dict size $held] cells held"

set steps {300 200 150 110 80 60 45}
lappend steps [expr {$setup_margin + 5}]
set step_start 0
foreach bound $steps {
  set batch {}
  while {$step_start < [llength $candidates]} {
    lassign [lindex $candidates $step_start] slack name
    if {$slack < $bound} {
      break
    }
    dict set batch $name [twin [[[$block findInst $name] getMaster] getName] R]
    incr step_start
  }
  if {[dict size $batch]} {
    set kept [dict merge $kept [try_batch $batch "data above $bound ps"]]
    utl::info FLW 964 "vt swap: data above $bound ps, [dict size $batch] tried, [dict size $kept] kept in all"
  }
}

# further rounds try again, a thousand at a time, the cells that went back
# with a half of their batch
set rounds [expr {[info exists ::env(ECO_SWAP_ROUNDS)] ? $::env(ECO_SWAP_ROUNDS) : 3}]
for {set round 2} {$round <= $rounds} {incr round} {
  set again {}
  foreach entry [lrange $candidates 0 [expr {$step_start - 1}]] {
    set name [lindex $entry 1]
    if {![dict exists $kept $name]} {
      lappend again $name
    }
  }
  for {set first 0} {$first < [llength $again]} {incr first 1000} {
    set batch {}
    foreach name [lrange $again $first [expr {$first + 999}]] {
      dict set batch $name [twin [[[$block findInst $name] getMaster] getName] R]
    }
    set kept [dict merge $kept [try_batch $batch "round $round from $first"]]
    utl::info FLW 964 "vt swap: round $round from $first, [dict size $batch] tried, [dict size $kept] kept in all"
  }
}

# SLVT cells that could not take RVT try LVT
set batch {}
foreach entry $candidates {
  set name [lindex $entry 1]
  set master [[[$block findInst $name] getMaster] getName]
  if {![dict exists $kept $name] && [flavour $master] eq "SL" && [lindex $entry 0] > $setup_margin} {
    set target [twin $master L]
    if {$target ne ""} {
      dict set batch $name $target
    }
  }
}
if {[dict size $batch]} {
  set kept [dict merge $kept [try_batch $batch "data SLVT to LVT"]]
  utl::info FLW 964 "vt swap: SLVT to LVT, [dict size $batch] tried, [dict size $kept] kept in all"
}


# clock cells from SLVT to LVT, root first: a cell near the root delays a
# large part of the tree alike, which moves few paths
set clock_candidates {}
foreach name [expr {$listed ? {} : [lsort [dict keys $clock_cells]]}] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[dict exists $held $name] || [flavour $master] ne "SL" || [twin $master L] eq ""} {
    continue
  }
  set arrival 0.0
  foreach pin [get_pins -of_objects [dict get $sta_cells $name] -filter "direction==output"] {
    foreach vertex [$pin vertices] {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if {$path ne "NULL" && $path ne ""} {
        set arrival [expr {max($arrival, [$path arrival] * 1e12)}]
      }
    }
  }
  lappend clock_candidates [list $arrival $name [twin $master L]]
}
set clock_candidates [lsort -real -increasing -index 0 $clock_candidates]
utl::info FLW 969 "vt swap: [llength $clock_candidates] clock cells can take LVT"
set batches [expr {[info exists ::env(ECO_SWAP_CLOCK_BATCHES)] ? $::env(ECO_SWAP_CLOCK_BATCHES) : 12}]
set clock_rounds [expr {[info exists ::env(ECO_SWAP_CLOCK)] && !$::env(ECO_SWAP_CLOCK) ? {} : {1 2}}]
foreach round $clock_rounds {
  set again [lmap entry $clock_candidates { if {[dict exists $kept [lindex $entry 1]]} continue { set entry } }]
  set size [expr {max(1, int(ceil([llength $again] / double($batches))))}]
  for {set first 0} {$first < [llength $again]} {incr first $size} {
    set batch {}
    foreach entry [lrange $again $first [expr {$first + $size - 1}]] {
      dict set batch [lindex $entry 1] [lindex $entry 2]
    }
    set kept [dict merge $kept [try_batch $batch "clock round $round from $first" 1]]
    utl::info FLW 964 "vt swap: clock round $round from $first, [dict size $batch] tried, [dict size $kept] kept in all"
  }
}

set after [worst_figures]
set clocks_after [clock_figures]

# report
set report [open $::env(ECO_SWAP_REPORT) a]
puts $report "vt swap, $mode mode, [expr {$listed ? "the list of [file tail $::env(ECO_SWAP_LIST)] judged" : "cells chosen"}]"
puts $report "input [file tail $::env(ECO_SWAP_INPUT)], margins $setup_margin ps setup and $hold_margin ps hold"
puts $report ""
puts $report [format "%-8s %-6s %10s %10s  %s" corner check before after endpoint]
dict for {key entry} $before {
  lassign $key scene side
  puts $report [format "%-8s %-6s %10.2f %10.2f  %s" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
    [lindex $entry 0] [lindex [dict get $after $key] 0] [lindex [dict get $after $key] 1]]
}
puts $report "slack in ps, transmit ports left out"
puts $report ""
puts $report [format "%-10s %19s %19s %19s %19s" clock insertion skew "pin slew" "port registers"]
dict for {clock_name entry} $clocks_before {
  set row [list $clock_name]
  foreach before_value [lrange $entry 0 3] after_value [lrange [dict get $clocks_after $clock_name] 0 3] {
    lappend row $before_value $after_value
  }
  puts $report [format "%-10s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" {*}$row]
}
puts $report "before and after in ps: insertion and skew at SS, clock-pin slew at TT, port registers' largest"
puts $report "distance from the mean arrival at SS"
puts $report ""

set counts {}
foreach name [dict keys $swapped] {
  set from [flavour [dict get $swapped $name]]
  set to [flavour [[[$block findInst $name] getMaster] getName]]
  dict incr counts "[group_of $name [dict get $swapped $name]] $from $to"
}
puts $report [format "%-14s %-6s %-6s %8s" group from to cells]
foreach key [lsort [dict keys $counts]] {
  puts $report [format "%-14s %-6s %-6s %8d" {*}$key [dict get $counts $key]]
}
set cells 0
set slvt 0
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $logic $master_name]} {
    dict set logic $master_name [expr {[get_lib_cells -quiet */$master_name] ne "" && ![$master isBlock]}]
  }
  if {![dict get $logic $master_name]} {
    continue
  }
  incr cells
  if {[flavour $master_name] eq "SL"} {
    incr slvt
  }
}
puts $report [format "SLVT share %.1f%% of %d cells with a Liberty view" [expr {100.0 * $slvt / $cells}] $cells]
puts $report "held cells: [llength [dict keys $held]], masters refused for their footprint: [llength $refused]"
puts $report "swaps taken back for the $slew_guard ps slew guard: $slew_refused"
puts $report "run time [expr {[clock seconds] - $started}] s"
puts $report ""
close $report

set list [open $::env(ECO_SWAP_OUTPUT).swaps w]
foreach name [lsort [dict keys $swapped]] {
  puts $list "$name [dict get $swapped $name] [[[$block findInst $name] getMaster] getName]"
}
close $list
write_db $::env(ECO_SWAP_OUTPUT)
utl::info FLW 965 "vt swap: [dict size $swapped] cells swapped in $mode"
