source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_start.odb 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the constraints' own arrival measure, as the tree stage used it
set ::clock_tree_built 1
source $::env(PADL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set corners [dict keys [lindex [::clock_arrival::measure core_clk] 2]]
set corner [expr {"slow" in $corners ? "slow" : [lindex $corners 0]}]

# the late rise arrival of core_clk at a pin, in ps
proc eco_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  set late ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[lindex $tag 1] eq $::corner && [lindex $tag 3] eq "core_clk" && [lindex $tag 4] eq "^"} {
      set late [expr {$late eq "" ? [$path arrival] : max($late, [$path arrival])}]
    }
  }
  $paths finish
  if {$late eq ""} {
    utl::error FLW 960 "eco: no arrival of core_clk at $pin_name"
  }
  return [expr {$late * 1e12}]
}

# register files against the core_clk registers, as cts_post.tcl measured them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

proc eco_lead {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set times {}
  foreach macro $::macros {
    foreach term {rclk wclk} {
      lappend times [eco_arrival "[$macro getName]/$term"]
    }
  }
  set macro_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $macro_mean [mean_clock_arrival core_clk $::corner]]
}

lassign [eco_lead] macro_before core_before
utl::info FLW 961 [format "eco: register files at %.1f ps against %.1f ps before the gates" $macro_before $core_before]

proc eco_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [eco_pins $net]
  }
}

remove_fillers

# how the changed nets are routed (ECO_RF_ROUTE): block, the router on the
# whole block, where the incremental global route gives guides to the changed
# nets and every other wire stays; guided, the same guides, but every signal
# wire goes and the router lays each net again inside the release's guides;
# fresh, every signal net routed again along a new global route; cut, the
# hold ECO's cut-down copy (eco_route.tcl and eco_merge.tcl)
set route_mode [expr {[env_var_exists_and_non_empty ECO_RF_ROUTE] ? $::env(ECO_RF_ROUTE) : "cut"}]
if {$route_mode ni {block guided fresh cut}} {
  utl::error FLW 966 "eco: ECO_RF_ROUTE must be block, guided, fresh or cut, not $route_mode"
}
if {$route_mode ne "cut"} {
  # the global-route stage's adjustments (grt_pre.tcl)
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.45
  set_global_routing_layer_adjustment M4-M7 0.20
}
if {$route_mode in {block guided}} {
  # the final database keeps no guides (the hold ECO's merge clears them), so
  # the route stage's own guides are read back: every wire of the release lies
  # inside them, and the router keeps a wire that does, where it finds no
  # violation. The nets that the hold ECO changed get guides below
  read_guides $::env(ECO_RF_GUIDES)
  global_route -start_incremental
}

# port gates
# each port's clock pin gets its own gate, enabled by the net that drives the
# port's enable pin, beside the clock pin on the macro's pin edge. The test
# enable comes from the nearest clock gate of the tree
set gate_master [[ord::get_db] findMaster $::env(ECO_RF_GATE_CELL)]
set tree_gates {}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    lappend tree_gates $inst
  }
}
set gates {}
foreach macro $macros {
  set box [$macro getBBox]
  foreach {port clock enable} {read rclk ren_in write wclk wen_in} {
    set clock_pin [$macro findITerm $clock]
    set enable_net [[$macro findITerm $enable] getNet]
    set clock_net [$clock_pin getNet]
    lassign [$clock_pin getAvgXY] found x y
    set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]

    set nearest ""
    foreach other $tree_gates {
      lassign [$other getLocation] gx gy
      set distance [expr {abs($gx - $x) + abs($gy - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    set test_net [[$nearest findITerm SE] getNet]

    set prefix [string range [$macro getName] 0 end-[string length u_macro]]
    set gate [odb::dbInst_create $block $gate_master ${prefix}u_${port}_gate.u_icg]
    set gated [odb::dbNet_create $block ${prefix}${port}_clk]
    $gated setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $gated
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm ENA] connect $enable_net
    [$gate findITerm SE] connect $test_net
    [$gate findITerm GCLK] connect $gated
    [$gate findITerm VDD] connect [$block findNet VDD]
    [$gate findITerm VSS] connect [$block findNet VSS]
    $gate setLocation [expr {int($x + $side * 2 * $dbu)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    lappend gates $gate
  }
}
utl::info FLW 962 "eco: [llength $gates] register-file port gates of $::env(ECO_RF_GATE_CELL)"

# register-file clock lead
# the gate delays the macro pins, so root delay cells of clk_mem go, the last
# one first, until the lead over the core_clk registers is back to what the
# tree stage gave it
set removed {}
set delays [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match "clkdelay_mem_*" [$inst getName]]} continue
  $inst getName
}]]
while {1} {
  lassign [eco_lead] macro_mean core_mean
  utl::info FLW 963 [format "eco: register files at %.1f ps against %.1f ps, %d root delay cells removed" \
    $macro_mean $core_mean [llength $removed]]
  if {$core_mean - $macro_mean >= $core_before - $macro_before - 2.0 || ![llength $delays]} {
    break
  }
  set name [lindex $delays 0]
  set delays [lrange $delays 1 end]
  set inst [$block findInst $name]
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
  lappend removed $name
}
set list [open $::env(RESULTS_DIR)/5_4_eco_removed.txt w]
puts $list [join $removed "\n"]
close $list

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

# nets routed again: those on a new or moved cell, and every net whose pins
# changed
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
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $connections $name] || [dict get $connections $name] ne [eco_pins $net])} {
    dict set nets $name $net
  }
}

# and the nets whose wires the new cells sit under. The cut-down route holds
# them as special wiring and the merge check skips markers of one net, so a
# wire across a new gate's own shapes reached sign-off's LVS as a short (two
# in the first trial); the router's checker finds them around each new cell
set report $::env(REPORTS_DIR)/5_4_eco_under.rpt
foreach inst $changed {
  set box [$inst getBBox]
  drt::check_drc -box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] -output_file $report
  set list [open $report]
  foreach line [split [read $list] "\n"] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        set net [$block findNet [string range $source 4 end]]
        if {[string match net:* $source] && $net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  close $list
}

# and the nets of any violation that an earlier round left (eco_merge.tcl)
set extra $::env(RESULTS_DIR)/5_4_eco_extra.txt
if {[file exists $extra]} {
  set list [open $extra]
  foreach name [split [string trim [read $list]] "\n"] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $nets $name]} {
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

utl::info FLW 964 "eco: [llength $changed] cells placed, [dict size $nets] nets routed again"

# every net that is routed again needs a guide: the router routes a net only
# along its guides
proc eco_check_guides {nets} {
  set unguided [lmap {name net} $nets {
    if {[llength [$net getGuides]]} continue
    set name
  }]
  if {[llength $unguided]} {
    utl::error FLW 965 "eco: no global route for [join $unguided {, }]"
  }
}

if {$route_mode eq "cut"} {
  # the start database keeps no global-route guides, and the incremental
  # global route gave them only to the nets whose pins changed, not to those
  # of an earlier round's violations, so the whole block is routed globally
  global_route
  eco_check_guides $nets

  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
  set list [open $::env(RESULTS_DIR)/5_4_eco_nets.txt w]
  puts $list [join [dict keys $nets] "\n"]
  close $list
  exit
}

if {$route_mode in {block guided}} {
  # nets that the incremental global route routes again: the changed ones,
  # and every net whose guides miss one of its pins or that has none (those
  # that the hold ECO cut or made). One whose pins did not change (a net under
  # a new gate, a net of the hold ECO) is not dirty to the global route: a pin
  # taken off and put back marks it. The global route knows only the nets of
  # the guides that it read and those made since: 19 nets of the hold ECO got
  # no guide so in a trial on rel-06's rebuild. Each net whose guides miss a
  # pin is therefore made anew under its own name, without its wire, and
  # routed again
  set stale_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $nets [$net getName]]} {
      continue
    }
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    set pins [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    if {[llength $pins] < 2} {
      continue
    }
    set covered 1
    foreach pin $pins {
      set inside 0
      foreach box $boxes {
        if {[$box xMin] <= [$pin xMax] && [$pin xMin] <= [$box xMax] && [$box yMin] <= [$pin yMax] && [$pin yMin] <= [$box yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        set covered 0
        break
      }
    }
    if {!$covered} {
      lappend stale_nets $net
    }
  }
  set stale 0
  foreach net $stale_nets {
    set name [$net getName]
    set fresh [odb::dbNet_create $block ${name}__eco]
    $fresh setSigType [$net getSigType]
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
    dict set nets $name $fresh
    incr stale
  }
  utl::info FLW 970 "eco: $stale nets whose guides miss a pin routed again"
  dict for {name net} $nets {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental
  if {$route_mode eq "guided"} {
    # every signal wire goes after the global route, which passes over a net
    # that keeps one: the router then lays the whole block again along the
    # release's guides, as its own route stage did, so the nets away from the
    # gates come back close to the release's wiring. The full reroute along a
    # new global route (fresh) took lane 0's transmit hold at SS from +2.51 to
    # +2.12 ps, and keeping the release's wires (block) left pin spacing
    # markers that no pass mended
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {![$net isSpecial] && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
} else {
  # the global route passes over every net that keeps a wire (a trial gave
  # guides to the 78 changed nets alone), so the wires go first
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route
}
eco_check_guides $nets
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
utl::info FLW 967 "eco: $guided nets with guides, route mode $route_mode"

if {$route_mode eq "block"} {
  # pin access from scratch, as in the hold ECO's cut-down route: with the
  # release's access points kept for the start cells and new ones for the
  # gates, the router marked about 1,100 M1 and M2 spacing faults at pins in
  # its first pass that it did not mend, and stopped in the second with
  # DRT-1231 on an untouched flop's SE pin (rel-07)
  set masters {}
  foreach inst [$block getInsts] {
    $inst setPinAccessIdx -1
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < 16} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  pin_access
  # a cell pin without an access point stops the router (DRT-1231): its net
  # loses its wire and is routed again. The register files' pins keep their
  # access apart from this list, so they are not read here
  set blocked {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock] && ![llength [$iterm getPrefAccessPoints]]} {
        lappend blocked "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        break
      }
    }
  }
  utl::info FLW 971 "eco: [llength $blocked] nets with a pin that has no access point: [join [lrange $blocked 0 19] {, }]"
  if {[llength $blocked] > 200} {
    utl::error FLW 972 "eco: [llength $blocked] pins without access points, more than a pin-access fault can explain"
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -drc_report_iter_step 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if {[catch {detailed_route {*}$route_args} message]} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_failed.odb
  utl::error FLW 968 "eco: detailed route stopped: $message"
}
set violations [detailed_route_num_drvs]
if {$violations} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_failed.odb
  utl::error FLW 969 "eco: $violations routing violations left"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
foreach net [$block getNets] {
  $net clearGuides
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
