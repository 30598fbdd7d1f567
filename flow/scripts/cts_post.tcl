set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc padl_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc padl_place_near {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# a clock buffer left without loads is removed, and so is its driver if that
# then drives nothing
proc padl_prune {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [padl_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc padl_undo_delay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# one delay cell between a net's driver and all of its loads
proc padl_delay_net {net master name {loads {}}} {
  set block [ord::get_db_block]
  if {![llength $loads]} {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set iterm
    }]
  }
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  padl_place_near $inst $x $y
  return $out
}

# the rise arrival of a clock at a pin, midway between early and late, at
# one corner; for a data pin, of the data launched by that clock
proc padl_arrival {pin corner clock} {
  sta::worst_slack_cmd max
  set times {}
  foreach side {min max} {
    foreach edge {rise fall} {
      set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[lindex $tag 1] eq $corner && [lindex $tag 3] eq $clock && [lindex $tag 4] eq "^"} {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
  }
  if {![llength $times]} {
    error "no arrival of $clock at [sta::get_full_name $pin]"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

# the clock pins of registers and macros below a net, through buffers,
# inverters and clock gates
proc padl_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match "*DFF*" $name] || [string match "SDF*" $name]} {
      lappend sinks $iterm
    } elseif {[regexp {^(BUF|INV|HB|ICG|CKINV)} $name]} {
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend sinks {*}[padl_sinks [$out getNet]]
        }
      }
    }
  }
  return $sinks
}

# the late rise arrival of core_clk at a pin at one corner, as the clock
# report reads it
proc padl_late_arrival {pin corner} {
  set late ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[lindex $tag 1] eq $corner && [lindex $tag 3] eq "core_clk" && [lindex $tag 4] eq "^"} {
      set late [expr {$late eq "" ? [$path arrival] : max($late, [$path arrival])}]
    }
  }
  $paths finish
  if {$late eq ""} {
    error "no arrival of core_clk at [sta::get_full_name $pin]"
  }
  return [expr {$late * 1e12}]
}

proc padl_mean_arrival {iterms corner clock} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [padl_arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner $clock]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# root gates
# the tree builder hangs the root gates two buffers deep in the core_clk
# tree; they sit beside the clock pin, so the port drives them directly
set port_net [[$block findBTerm core_clk] getNet]
set root_gates {}
foreach branch {rx tx mem} {
  set gate [$block findInst u_clock_reset.u_gate_$branch.u_icg]
  lappend root_gates $gate
  set clock_pin [$gate findITerm CLK]
  set leaf [$clock_pin getNet]
  if {$leaf ne $port_net} {
    $clock_pin disconnect
    $clock_pin connect $port_net
    padl_prune $leaf
  }
}

# the tree builder delayed the always-on registers to meet gates that sat
# deep in the tree; those delay buffers go, and the branch is balanced again
# below
set bypassed 0
while {1} {
  set found ""
  foreach iterm [$port_net getITerms] {
    if {[string match "delaybuf_*_core_clk" [[$iterm getInst] getName]]} {
      set found [$iterm getInst]
      break
    }
  }
  if {$found eq ""} break
  set input [[$found findITerm A] getNet]
  set output [[$found findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $found} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $found
  odb::dbNet_destroy $output
  incr bypassed
}
utl::info FLW 954 "always-on core_clk: $bypassed delay buffers of the tree builder removed"

# clock gates in the tree's flavour
# the gates sit in series with the tree's buffers, so they take the same
# threshold voltage
regexp {_ASAP7_75t_(\w+)$} [lindex $::env(CTS_BUF_LIST) 0] -> tree_flavour
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> gate_cell flavour] && $flavour ne $tree_flavour} {
    $inst swapMaster [[ord::get_db] findMaster ${gate_cell}_ASAP7_75t_$tree_flavour]
  }
}

# clock entry
# the port reaches the three gates and the always-on root across some 40 um,
# so a clock buffer at the pin drives that net
set entry_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] clkbuf_core_clk_entry]
set entry_net [odb::dbNet_create $block clknet_core_clk_entry]
$entry_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    $iterm disconnect
    $iterm connect $entry_net
  }
}
[$entry_buffer findITerm A] connect $port_net
[$entry_buffer findITerm Y] connect $entry_net
[$entry_buffer findITerm VDD] connect [$block findNet VDD]
[$entry_buffer findITerm VSS] connect [$block findNet VSS]
set pin_box [[$block findBTerm core_clk] getBBox]
padl_place_near $entry_buffer [expr {[[$block getCoreArea] xMax] - [[$entry_buffer getMaster] getWidth] - $dbu}] [$pin_box yMin]
set port_net $entry_net

# measure with the tree as built
set ::clock_tree_built 1
source $::env(PADL_SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max
set corners [dict keys [lindex [::clock_arrival::measure core_clk] 2]]
set first_corner [expr {"slow" in $corners ? "slow" : [lindex $corners 0]}]

# always-on branch
# the registers left on the port's own tree are delayed at its root until
# they meet the gated branches' mean
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set clock_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set gated_sinks {}
foreach gate $root_gates {
  lappend gated_sinks {*}[padl_sinks [[$gate findITerm GCLK] getNet]]
}
set gated_sinks [lmap iterm $gated_sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set iterm
}]
set aon_roots [lmap iterm [$port_net getITerms] {
  if {[$iterm getIoType] ne "INPUT" || [$iterm getInst] in $root_gates} continue
  set iterm
}]
set aon_sinks {}
foreach iterm $aon_roots {
  if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
    lappend aon_sinks {*}[padl_sinks [[[$iterm getInst] findITerm Y] getNet]]
  } else {
    lappend aon_sinks $iterm
  }
}
set gated_mean [padl_mean_arrival $gated_sinks $first_corner core_clk]
set count 0
set aon_net $port_net
# clock buffers make the steps here, since a delay cell on this long root net
# moved the branch by over 100 ps at once
foreach {cell gap} [list $clock_buffer 15] {
  while {1} {
    set aon_mean [padl_mean_arrival $aon_sinks $first_corner core_clk]
    if {$gated_mean - $aon_mean < $gap || $count >= 12} {
      break
    }
    set aon_net [padl_delay_net $aon_net $cell clkdelay_aon_$count $aon_roots]
    set aon_roots [lmap iterm [$aon_net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set iterm
    }]
    incr count
    estimate_parasitics -placement
  }
}
utl::info FLW 953 [format "always-on core_clk: %d delay cells, %d registers at %.1f ps against %d gated at %.1f ps" \
  $count [llength $aon_sinks] $aon_mean [llength $gated_sinks] $gated_mean]

# gated sub-trees
# the tree builder balanced the gated sub-trees with whole delay buffers of 25
# to 36 ps, which overshoot, and left some gated leaves early. The registers are
# brought into a window around their mean: a delay buffer of the tree builder
# goes where every register below it is late and stays inside the window
# without it, and an early group is delayed by a clock buffer on the highest
# net whose registers all stay inside the window. The window leaves 25 to 40 ps
# below it for the register files, which are balanced next.
set window_early 25
set window_late 20
set flop_sinks [concat $gated_sinks $aon_sinks]
set flop_pins [lmap iterm $flop_sinks {
  sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]

proc padl_flop_arrivals {} {
  upvar 1 flop_sinks sinks flop_pins pins first_corner corner
  sta::worst_slack_cmd max
  set arrivals {}
  foreach iterm $sinks pin $pins {
    dict set arrivals $iterm [padl_late_arrival $pin $corner]
  }
  return $arrivals
}

# the forwarded-clock launch leaves are balanced by cts_forward.tcl
proc padl_keep_out {sinks} {
  foreach iterm $sinks {
    if {[string match "u_tx_lane*.launch*" [[$iterm getInst] getName]] || [string match "u_tx_lane*.u_forward_gate.*" [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc padl_span {arrivals sinks} {
  set times [lmap iterm $sinks {dict get $arrivals $iterm}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set arrivals [padl_flop_arrivals]
lassign [padl_span $arrivals $flop_sinks] first_arrival last_arrival
set spread_before [expr {$last_arrival - $first_arrival}]
set removed 0
set delayed 0
set step_estimate 20.0
while {$removed + $delayed < 40} {
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set low [expr {$mean - $window_early}]
  set high [expr {$mean + $window_late}]
  lassign [padl_span $arrivals $flop_sinks] first_arrival last_arrival

  # late: the delay buffer whose registers are all latest
  set best ""
  if {$last_arrival > $high} {
    foreach inst [$block getInsts] {
      if {![string match "delaybuf_*_core_clk" [$inst getName]]} continue
      set sinks [lmap iterm [padl_sinks [[$inst findITerm Y] getNet]] {
        if {![dict exists $arrivals $iterm]} continue
        set iterm
      }]
      if {![llength $sinks] || [padl_keep_out $sinks]} continue
      lassign [padl_span $arrivals $sinks] earliest latest
      set own [expr {[padl_late_arrival [sta::find_pin [$inst getName]/Y] $first_corner] - [padl_late_arrival [sta::find_pin [$inst getName]/A] $first_corner]}]
      if {$latest > $high && $earliest - $own >= $low && ($best eq "" || $earliest > $best_earliest)} {
        set best $inst
        set best_earliest $earliest
      }
    }
  }
  if {$best ne ""} {
    padl_undo_delay $best
    incr removed
    estimate_parasitics -placement
    set arrivals [padl_flop_arrivals]
    continue
  }

  # early: climb from the earliest register while every register below the
  # parent net stays inside the window once delayed
  if {$first_arrival >= $low} break
  set first [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]
  set net [$first getNet]
  set target ""
  while {$net ne "NULL"} {
    set sinks [lmap iterm [padl_sinks $net] {
      if {![dict exists $arrivals $iterm]} continue
      set iterm
    }]
    if {[llength [$net getBTerms]] || [padl_keep_out $sinks]} break
    if {[lindex [padl_span $arrivals $sinks] 1] + $step_estimate > $high} break
    set target $net
    set driver [padl_driver $net]
    if {$driver eq "NULL" || [$driver getInst] in $root_gates} break
    set input [expr {[[$driver getInst] findITerm A] ne "NULL" ? [[$driver getInst] findITerm A] : [[$driver getInst] findITerm CLK]}]
    set net [$input getNet]
  }
  if {$target eq ""} break
  padl_delay_net $target $clock_buffer clkdelay_gated_$delayed
  incr delayed
  estimate_parasitics -placement
  set arrivals [padl_flop_arrivals]
}
lassign [padl_span $arrivals $flop_sinks] first_arrival last_arrival
utl::info FLW 955 [format "core_clk registers: %d delay buffers of the tree builder removed, %d groups delayed, spread %.1f ps, was %.1f ps" \
  $removed $delayed [expr {$last_arrival - $first_arrival}] $spread_before]

# register file clocks
# each register-file port has its own clock gate (padl_sram_clock_gate). The
# gates go beside their macro's clock pins, and one clock buffer beside them
# drives both, since the tree builder drove six macros' gates from one buffer
# across the buffer column
set mem_buffers {}
set mem_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set gates {}
  foreach term {rclk wclk} {
    set pin [$inst findITerm $term]
    set gate [[padl_driver [$pin getNet]] getInst]
    if {![string match "ICG*" [[$gate getMaster] getName]]} {
      utl::error FLW 963 "[$inst getName]/$term is not driven by a clock gate"
    }
    lassign [$pin getAvgXY] found x y
    set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    padl_place_near $gate [expr {$x + $side * 2 * $dbu}] $y
    lappend gates $gate
    lappend mem_pins [sta::find_pin [$inst getName]/$term]
  }

  set name clkbuf_mem_[llength $mem_buffers]
  set buffer [odb::dbInst_create $block $clock_buffer $name]
  set out [odb::dbNet_create $block clknet_mem_[llength $mem_buffers]]
  $out setSigType CLOCK
  set net [[[lindex $gates 0] findITerm CLK] getNet]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  foreach gate $gates {
    set iterm [$gate findITerm CLK]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $out
    if {$old ne $net} {
      padl_prune $old
    }
  }
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  lassign [[lindex $gates 0] getLocation] x y
  padl_place_near $buffer [expr {$x + ($x < [$box xMin] ? -2 : 2) * $dbu}] $y
  lappend mem_buffers $buffer
}
estimate_parasitics -placement

# clk_mem is delayed at its root until the register files' clock pins are
# clocked 25 to 40 ps ahead of the core_clk registers. Every register file
# input needs 50 ps of hold, and with equal arrivals that took some five hold
# buffers a pin, while the read data (218 ps clock to output) and the short
# paths from the registers beside the macros have setup to spare. A larger
# lead counts into the core_clk skew, whose 80 ps the register files share
# with the flops. Clock buffers make the steps, since a second delay cell here
# moved the register files by 60 ps at once.
set clk_mem_gate [$block findInst u_clock_reset.u_gate_mem.u_icg]
set mem_root [[$clk_mem_gate findITerm GCLK] getNet]
set core_mean [mean_clock_arrival core_clk $first_corner]
set count 0
while {1} {
  set macro_times [lmap pin $mem_pins {padl_arrival $pin $first_corner core_clk}]
  set macro_mean [expr {[tcl::mathop::+ {*}$macro_times] / [llength $macro_times]}]
  if {$core_mean - $macro_mean < 40 || $count >= 12} {
    break
  }
  padl_delay_net $mem_root $clock_buffer clkdelay_mem_$count
  incr count
  estimate_parasitics -placement
}
utl::info FLW 950 [format "clk_mem: %d delay cells, register-file clock pins at %.1f ps against %.1f ps" $count $macro_mean $core_mean]

# forwarded clocks
# each lane's 32 launch flops and its forwarded-clock gate move to one new leaf
# net on the parent of the leaves that served most of them, so that data and
# forwarded clock start from one clock edge
foreach lane {0 1} {
  set gate [$block findInst u_tx_lane$lane.u_forward_gate.u_icg]
  set sinks [list [$gate findITerm CLK]]
  foreach inst [$block getInsts] {
    if {[string match "u_tx_lane$lane.launch*" [$inst getName]]} {
      lappend sinks [$inst findITerm CLK]
    }
  }
  if {[llength $sinks] != 33} {
    error "lane $lane: [expr {[llength $sinks] - 1}] launch flops found"
  }
  set parents {}
  set old_nets {}
  foreach iterm [lrange $sinks 1 end] {
    set leaf [$iterm getNet]
    lappend old_nets $leaf
    dict incr parents [[[[padl_driver $leaf] getInst] findITerm A] getNet]
  }
  set parent [lindex [lsort -stride 2 -index 1 -integer -decreasing $parents] 0]
  lappend old_nets [[$gate findITerm CLK] getNet]

  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_tx_launch$lane]
  set leaf [odb::dbNet_create $block clknet_tx_launch$lane]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set xs {}
  set ys {}
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach net [lsort -unique $old_nets] {
    padl_prune $net
  }
  set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  padl_place_near $buffer $mean_x $mean_y

  # the gate and the port buffer sit at the lane's clock pin, beside the data
  set pin_box [[$block findBTerm tx_clk_out$lane] getBBox]
  set port_buffer [[padl_driver [[$block findBTerm tx_clk_out$lane] getNet]] getInst]
  padl_place_near $gate [expr {$mean_x + 2 * $dbu}] [$pin_box yMin]
  padl_place_near $port_buffer [expr {[$pin_box xMax] + 1 * $dbu}] [$pin_box yMin]
}
estimate_parasitics -placement

# aclk
# aclk and core_clk are timed together, so the short aclk tree is delayed at
# its root to within 25 ps of the core_clk mean, in coarse steps and then
# fine ones, to keep the insertion under 350 ps
set aclk_net [[$block findBTerm aclk] getNet]
set count 0
foreach {cell gap} [list $delay_cell 75 [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L] 25] {
  while {1} {
    set aclk_mean [mean_clock_arrival aclk $first_corner]
    if {$core_mean - $aclk_mean < $gap || $count >= 12} {
      break
    }
    set aclk_net [padl_delay_net $aclk_net $cell clkdelay_aclk_$count]
    incr count
    estimate_parasitics -placement
  }
}
utl::info FLW 952 [format "aclk: %d delay cells, mean arrival %.1f ps against %.1f ps" $count $aclk_mean $core_mean]

# port budgets count from the built tree
source $::env(PADL_SDC)
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 25
detailed_placement

# forwarded-clock delay
# the chains are chosen once the rest of the layout is legalized and repaired,
# since those steps moved the data about 5 ps early against chains chosen
# before them
source [file join [file dirname [info script]] cts_forward.tcl]
detailed_placement
