# the hold ECO's new wires from the cut-down route (eco_route.tcl) into the
# edited block, then fill and supply connections
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_edit.odb 5_1_grt.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set list [open $::env(RESULTS_DIR)/5_4_eco_wires.txt]
set lines [split [string trim [read $list]] "\n"]
close $list

# junction ids are positions in a wire's own stream, so each is mapped to
# the one the encoder gives back
set encoder [odb::dbWireEncoder]
set count 0
foreach line [concat $lines [list end]] {
  set fields [lassign $line op]
  if {$op in {net end} && $count} {
    $encoder end
  }
  switch $op {
    net {
      set net [$block findNet [lindex $fields 0]]
      if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        utl::error FLW 996 "eco: net [lindex $fields 0] is missing or already routed"
      }
      $encoder begin [odb::dbWire_create $net]
      set junctions {}
      incr count
    }
    path {
      lassign $fields layer type rule
      if {$rule eq ""} {
        $encoder newPath [$tech findLayer $layer] $type
      } else {
        $encoder newPath [$tech findLayer $layer] $type [[$block findNonDefaultRule $rule] getLayerRule [$tech findLayer $layer]]
      }
    }
    junction {
      lassign $fields junction type
      $encoder newPath [dict get $junctions $junction] $type
    }
    point {
      lassign $fields junction x y extension
      if {$extension eq ""} {
        dict set junctions $junction [$encoder addPoint $x $y]
      } else {
        dict set junctions $junction [$encoder addPoint $x $y $extension]
      }
    }
    via {
      lassign $fields junction name
      set via [$block findVia $name]
      if {$via eq "NULL"} {
        utl::error FLW 998 "eco: the route used via $name, which the block does not have"
      }
      dict set junctions $junction [$encoder addVia $via]
    }
    techvia {
      lassign $fields junction name
      dict set junctions $junction [$encoder addTechVia [$tech findVia $name]]
    }
    rect {
      $encoder addRect {*}$fields
    }
    iterm {
      lassign $fields inst term
      $encoder addITerm [[$block findInst $inst] findITerm $term]
    }
    bterm {
      $encoder addBTerm [$block findBTerm [lindex $fields 0]]
    }
  }
}
utl::info FLW 997 "eco: wires of $count nets merged"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The route holds the other wires as special wiring, and the router's checker
# does not apply corner spacing to those (eco-03), so the merged wires are
# checked here against the real ones, around each routed net. The other nets
# of any violation are routed again in another round. A marker with one net as
# its only source is left out: the route already checked each net's own shapes,
# and this checker, reading a routed block afresh, marks 47 such self-spacing
# and end-of-line faults on untouched router wires in one 25 by 30 um box of
# rel-03 (a single M5 jog between stacked vias failed every round there)
set boxes {}
foreach line $lines {
  if {[lindex $line 0] ne "net"} {
    continue
  }
  set net [$block findNet [lindex $line 1]]
  set xl inf
  set yl inf
  set xh -inf
  set yh -inf
  foreach box [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap guide [$net getGuides] {$guide getBox}]] {
    set xl [expr {min($xl, [$box xMin])}]
    set yl [expr {min($yl, [$box yMin])}]
    set xh [expr {max($xh, [$box xMax])}]
    set yh [expr {max($yh, [$box yMax])}]
  }
  set micron [$block getDbUnitsPerMicron]
  dict set boxes [$net getName] [list [expr {$xl - $micron}] [expr {$yl - $micron}] [expr {$xh + $micron}] [expr {$yh + $micron}]]
}
foreach net [$block getNets] {
  $net clearGuides
}

# one check a group of overlapping boxes, since every check has a fixed cost
set groups [dict values $boxes]
set merged 1
while {$merged} {
  set merged 0
  for {set i 0} {$i < [llength $groups] && !$merged} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $groups] && !$merged} {incr j} {
      lassign [lindex $groups $i] axl ayl axh ayh
      lassign [lindex $groups $j] bxl byl bxh byh
      if {$axh >= $bxl && $bxh >= $axl && $ayh >= $byl && $byh >= $ayl} {
        set union [list [expr {min($axl, $bxl)}] [expr {min($ayl, $byl)}] [expr {max($axh, $bxh)}] [expr {max($ayh, $byh)}]]
        set groups [lreplace [lreplace $groups $j $j] $i $i $union]
        set merged 1
      }
    }
  }
}

set report $::env(REPORTS_DIR)/5_4_eco_check.rpt
set found {}
set others {}
foreach box $groups {
  drt::check_drc -box $box -output_file $report.partial
  set list [open $report.partial]
  foreach line [split [read $list] "\n"] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    if {![regexp {^\s*bbox} $line]} {
      set marker $line
      continue
    }
    set nets {}
    set ours 0
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        set other [string range $source 4 end]
        lappend nets $other
        if {[dict exists $boxes $other]} {
          set ours 1
        }
      }
    }
    if {$ours && [llength [regexp -all -inline {\S+} $sources]] > 1} {
      dict set found "$marker $sources $line" 1
      foreach other $nets {
        if {![dict exists $boxes $other]} {
          dict set others $other 1
        }
      }
    }
  }
  close $list
}
file delete $report.partial
set list [open $report w]
puts $list [join [dict keys $found] "\n"]
close $list

if {[dict size $found]} {
  set list [open $::env(RESULTS_DIR)/5_4_eco_extra.txt a]
  foreach name [dict keys $others] {
    puts $list $name
  }
  close $list
  utl::warn FLW 985 "eco: [dict size $found] violations at the routed nets in [llength $groups] areas, [dict size $others] more nets to route"
  exit
}
utl::info FLW 986 "eco: no violation at the routed nets, [llength $groups] areas checked"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
