# Clock leaf slew, before the global-route stage's repairs.
#
# Sign-off holds every register clock pin to 60 ps of slew at TT. The tree is
# balanced on the placement estimate, which takes M5 for clock wires, while
# the router lays most leaf wire on M2 and M3 at about twice the resistance.
# In rel-01 one leaf with its sinks 38 x 65 um apart came out at 69.2 ps at TT
# (71 ps already with global-route parasitics). Here the design is routed
# globally once, and each leaf net whose register pins exceed the bound is
# split: its sinks are divided by location into groups of at most
# PADL_LEAF_SPAN um (half perimeter), the first group stays on the leaf
# buffer, moved to its centre, and each other group gets a copy of that buffer
# on the same input net beside it. The copies sit at the same depth, so the
# sinks keep their latency to within a few ps, and the stage's hold and setup
# repair then sees the new tree. The stage routes again from scratch after
# this hook.
#
# The bound is read at the slow corner, where slew runs about 6% above TT
# (73.2 against 69.2 ps on that leaf in rel-01).

set padl_leaf_limit [expr {[info exists ::env(PADL_LEAF_SLEW)] ? $::env(PADL_LEAF_SLEW) : 52.0}]
set padl_leaf_span [expr {[info exists ::env(PADL_LEAF_SPAN)] ? $::env(PADL_LEAF_SPAN) : 40.0}]

# register clock pins above the bound, worst first: {slew_ps pin_name net}
proc padl_leaf_slews {limit} {
  set rows {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
    if {$slew > $limit} {
      lappend rows [list $slew [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
    }
  }
  return [lsort -real -decreasing -index 0 $rows]
}

proc padl_leaf_route {} {
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_leaf_slew.rpt
  estimate_parasitics -global_routing
}

# split a list of iterms by location until each group's half perimeter is at
# most span um
proc padl_leaf_groups {iterms span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] < 2 || ($w + $h) <= $span * $dbu} {
    return [list $iterms]
  }
  set axis [expr {$w >= $h ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set groups {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    lappend groups {*}[padl_leaf_groups [lmap p $part { lindex $p 2 }] $span]
  }
  return $groups
}

proc padl_leaf_centre {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  return [list [expr {int($sx / $n)}] [expr {int($sy / $n)}]]
}

proc padl_leaf_split {net span} {
  set block [ord::get_db_block]
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } elseif {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength [$net getBTerms]]} {
    puts "clock leaf slew: [$net getName] has no cell driver, left as it is"
    return 0
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  if {![string match "BUF*" [$master getName]]} {
    puts "clock leaf slew: [$net getName] is driven by [$master getName], not a buffer, left as it is"
    return 0
  }
  set input [[$buffer findITerm A] getNet]
  set groups [padl_leaf_groups $loads $span]
  if {[llength $groups] < 2} {
    puts "clock leaf slew: [$net getName] spans under $span um, left as it is"
    return 0
  }
  lassign [padl_leaf_centre [lindex $groups 0]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set added 0
  foreach group [lrange $groups 1 end] {
    set name [$buffer getName]_split$added
    set copy [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block [$net getName]_split$added]
    $out setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $out
    [$copy findITerm VDD] connect [$block findNet VDD]
    [$copy findITerm VSS] connect [$block findNet VSS]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $out
    }
    lassign [padl_leaf_centre $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr added
  }
  puts "clock leaf slew: [$net getName] split into [llength $groups] groups of [lmap g $groups { llength $g }] sinks"
  return $added
}

set_propagated_clock [all_clocks]
padl_leaf_route
set over [padl_leaf_slews $padl_leaf_limit]
puts "clock leaf slew: [llength $over] register clock pins over $padl_leaf_limit ps at global route"
foreach row [lrange $over 0 19] {
  puts [format "clock leaf slew:   %.1f ps %s (%s)" {*}$row]
}
if {[llength $over]} {
  set nets [lsort -unique [lmap row $over { lindex $row 2 }]]
  set block [ord::get_db_block]
  set added 0
  foreach name $nets {
    incr added [padl_leaf_split [$block findNet $name] $padl_leaf_span]
  }
  puts "clock leaf slew: $added leaf buffers added on [llength $nets] nets"
  if {$added} {
    set_placement_padding -global \
      -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    padl_leaf_route
    set over [padl_leaf_slews $padl_leaf_limit]
    puts "clock leaf slew: [llength $over] register clock pins over $padl_leaf_limit ps after the split"
    foreach row [lrange $over 0 19] {
      puts [format "clock leaf slew:   %.1f ps %s (%s)" {*}$row]
    }
  }
}

# the stage routes again and estimates its own parasitics; left on the
# global-route estimate from here, its repair_design stopped with EST-0104
estimate_parasitics -placement
