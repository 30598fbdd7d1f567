set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc padl_port_y {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# transmit launch flops
# each launch flop and the cells between it and its data pin go in a row beside
# that pin, so that the data wires are short and equal; the leaf that clocks
# the flops then runs along the pins
proc padl_path_to_port {net depth} {
  if {[llength [$net getBTerms]]} {
    return [list [[lindex [$net getBTerms] 0] getName]]
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    foreach out [$inst getITerms] {
      if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
        set found [padl_path_to_port [$out getNet] [expr {$depth - 1}]]
        if {[llength $found]} {
          return [lappend found $inst]
        }
      }
    }
  }
  return {}
}

foreach lane {0 1} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match "u_tx_lane$lane.launch*" [$inst getName]]} {
      continue
    }
    set path [padl_path_to_port [[$inst findITerm QN] getNet] 3]
    if {![llength $path]} {
      utl::error FLW 961 "[$inst getName] reaches no port"
    }
    set y [padl_port_y [lindex $path 0]]
    set x [expr {[$core xMin] + $dbu / 2}]
    foreach cell [concat [lrange $path 1 end] [list $inst]] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set x [expr {$x + [[$cell getMaster] getWidth] + $dbu / 4}]
    }
    incr moved
  }
  if {$moved != 32} {
    utl::error FLW 962 "lane $lane: $moved launch flops found"
  }
}
