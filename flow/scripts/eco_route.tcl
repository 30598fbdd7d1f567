# The router computes pin access for every cell and visits every region of the
# die on its first passes, however few nets are open (over 30 minutes in
# eco-02), so the route runs on a copy cut down to the changed nets'
# surroundings, and eco_merge.tcl puts the new wires into the full block.
read_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set list [open $::env(RESULTS_DIR)/5_4_eco_nets.txt]
set names [split [string trim [read $list]] "\n"]
close $list

# the region kept: bins of a micron under the changed nets' pins and
# global-route guides, widened by the halo
proc bins {box} {
  lassign $box xl yl xh yh
  return [list [expr {int(floor($xl / $::micron))}] [expr {int(floor($yl / $::micron))}] \
    [expr {int(floor($xh / $::micron))}] [expr {int(floor($yh / $::micron))}]]
}

proc covered {box} {
  lassign [bins $box] il jl ih jh
  for {set i $il} {$i <= $ih} {incr i} {
    for {set j $jl} {$j <= $jh} {incr j} {
      if {[info exists ::region($i,$j)]} {
        return 1
      }
    }
  }
  return 0
}

set halo [expr {round($::env(ECO_ROUTE_HALO) * $micron)}]
set routed {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 990 "eco: no net $name"
  }
  dict set routed $name $net
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach guide [$net getGuides] {
    lappend boxes [$guide getBox]
  }
  foreach box $boxes {
    lassign [bins [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]] il jl ih jh
    for {set i $il} {$i <= $ih} {incr i} {
      for {set j $jl} {$j <= $jh} {incr j} {
        set region($i,$j) 1
      }
    }
  }
}

# cells outside the region go
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 991 "eco: [dict size $routed] nets in [array size region] square microns, [llength [$block getInsts]] cells kept, $removed removed"

proc wire_to_special {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set wire [$net getWire]

  # the decoder gives no patch from Tcl: patches are read from the wire's
  # own opcodes (14, then three operands) in the order the decoder meets them
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set rule_width 0
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set previous {}
        set rule_width 0
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$decoder getPoint] x y
          set ext -1
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {[llength $previous]} {
          lassign $previous x0 y0 ext0
          set along_x [expr {$y0 == $y}]
          set preferred [expr {($along_x && [$layer getDirection] eq "HORIZONTAL") || (!$along_x && [$layer getDirection] eq "VERTICAL")}]
          set width [expr {$rule_width ? $rule_width : ($preferred || $x0 == $x && $y0 == $y ? [$layer getWidth] : [$layer getWrongWayWidth])}]
          set half [expr {$width / 2}]
          set start [expr {$ext0 < 0 ? $half : $ext0}]
          set end [expr {$ext < 0 ? $half : $ext}]
          if {$along_x} {
            set box [list [expr {min($x0, $x) - ($x0 <= $x ? $start : $end)}] [expr {$y - $half}] \
              [expr {max($x0, $x) + ($x0 <= $x ? $end : $start)}] [expr {$y + $half}]]
          } else {
            set box [list [expr {$x - $half}] [expr {min($y0, $y) - ($y0 <= $y ? $start : $end)}] \
              [expr {$x + $half}] [expr {max($y0, $y) + ($y0 <= $y ? $end : $start)}]]
          }
          if {[covered $box]} {
            odb::dbSBox_create $swire $layer {*}$box NONE
          }
        }
        set previous [list $x $y $ext]
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $previous x y
        if {[covered [list $x $y $x $y]]} {
          odb::dbSBox_create $swire $via $x $y NONE
        }
        set layer [expr {[$layer getName] eq [[$via getTopLayer] getName] ? [$via getBottomLayer] : [$via getTopLayer]}]
        set previous [list $x $y -1]
      }
      8 {
        lassign [lindex $patches 0] left bottom right top
        set patches [lrange $patches 1 end]
        lassign $previous x y
        set box [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
        if {[covered $box]} {
          odb::dbSBox_create $swire $layer {*}$box NONE
        }
      }
      11 {
        set rule_width [[$decoder getRule] getWidth]
      }
    }
  }
  $net setSpecial
  $net clearGuides
  return $swire
}

# other routed nets in the region are held as special wiring, since the router
# never moves a special net; their guides go, because the router stops on a
# guide that reaches no pin of a special net (DRT-0218)
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap guide [$net getGuides] {$guide getBox}]]
    set near [expr {![llength $boxes]}]
    foreach box $boxes {
      if {[covered [list [expr {[$box xMin] - $micron}] [expr {[$box yMin] - $micron}] \
            [expr {[$box xMax] + $micron}] [expr {[$box yMax] + $micron}]]]} {
        set near 1
        break
      }
    }
    if {$near} {
      set swire [wire_to_special $net]
      if {[llength [$swire getWires]]} {
        incr held
      } else {
        odb::dbSWire_destroy $swire
      }
    }
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  $net setSpecial
}

# and the supply grid outside it goes, so that the router's passes over the
# rest of the die find nothing to check
set dropped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        odb::dbSBox_destroy $box
        incr dropped
      }
    }
  }
}
utl::info FLW 992 "eco: $held routed nets held as special wiring, $dropped supply shapes dropped"

# pin access from scratch: the router crashed writing back a catalog that
# mixed the original route's access points with new cells that had none
# (eco-02)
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

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
set violations [detailed_route_num_drvs]
utl::info FLW 993 "eco: $violations routing violations"

# the router never moves special wiring, so a violation against a held net
# stays (a held M2 wire over a new cell's pin was seen): that net is routed
# with the others in the next round, and this one writes no wire list
if {$violations} {
  set others {}
  set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        set name [string range $source 4 end]
        if {[string match net:* $source] && ![dict exists $routed $name]} {
          dict set others $name 1
        }
      }
    }
  }
  close $report
  if {[dict size $others]} {
    set list [open $::env(RESULTS_DIR)/5_4_eco_extra.txt a]
    puts $list [join [dict keys $others] "\n"]
    close $list
    utl::warn FLW 987 "eco: $violations routing violations with [dict size $others] held nets, which the next round routes"
    exit
  }
}

# the new wires, one op a line, in the decoder's order. Every wire must keep
# a micron inside the region, so that all it can conflict with was there
proc inside {x y} {
  set i [expr {int(floor($x / $::micron))}]
  set j [expr {int(floor($y / $::micron))}]
  foreach di {-1 0 1} {
    foreach dj {-1 0 1} {
      if {![info exists ::region([expr {$i + $di}],[expr {$j + $dj}])]} {
        return 0
      }
    }
  }
  return 1
}

set list [open $::env(RESULTS_DIR)/5_4_eco_wires.txt.partial w]
set unrouted 0
set outside 0
dict for {name net} $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  puts $list [list net $name]

  # patches, as in wire_to_special
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  set previous {}
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        set previous {}
      }
      1 {
        lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]]
        set previous {}
      }
      4 - 5 {
        set point [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}]
        lappend ops [list point [$decoder getJunctionId] {*}$point]
        lassign $point x y
        if {![llength $previous]} {
          set previous [list $x $y]
        }
        lassign $previous x0 y0
        set steps [expr {max(1, int(2 * (abs($x - $x0) + abs($y - $y0)) / $micron))}]
        for {set step 0} {$step <= $steps} {incr step} {
          if {![inside [expr {$x0 + ($x - $x0) * $step / $steps}] [expr {$y0 + ($y - $y0) * $step / $steps}]]} {
            incr outside
            break
          }
        }
        set previous [list $x $y]
      }
      6 {
        lappend ops [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      }
      7 {
        lappend ops [list techvia [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      }
      8 {
        lappend ops [list rect {*}[lindex $patches 0]]
        set patches [lrange $patches 1 end]
      }
      9 {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {
        lappend ops [list bterm [[$decoder getBTerm] getName]]
      }
      11 {
        set rule [$decoder getRule]
        lset ops end [concat [lindex $ops end] [list [[$rule getNonDefaultRule] getName]]]
      }
      default {
        utl::error FLW 994 "eco: wire op $op on $name is not handled"
      }
    }
  }
  foreach op $ops {
    puts $list $op
  }
}
close $list
if {$unrouted || $violations || $outside} {
  utl::error FLW 995 "eco: $unrouted nets unrouted, $violations routing violations, $outside wire segments near the region's edge"
}
file rename -force $::env(RESULTS_DIR)/5_4_eco_wires.txt.partial $::env(RESULTS_DIR)/5_4_eco_wires.txt
