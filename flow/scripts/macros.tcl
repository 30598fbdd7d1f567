set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# the register file macros, by buffer and traffic class, in bank order
set columns {receive {} replay0 {} replay1 {}}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    $inst getName
  }]] {
  if {[string match *u_rx_buffer* $inst]} {
    dict lappend columns receive $inst
  } elseif {[string match *u_replay_buffer*u_tc0_bank* $inst]} {
    dict lappend columns replay0 $inst
  } elseif {[string match *u_replay_buffer*u_tc1_bank* $inst]} {
    dict lappend columns replay1 $inst
  } else {
    utl::error FLW 920 "macro placement: $inst belongs to no column"
  }
}
foreach {column count} {receive 4 replay0 4 replay1 4} {
  if {[llength [dict get $columns $column]] != $count} {
    utl::error FLW 921 "macro placement: $column has [llength [dict get $columns $column]] macros, not $count"
  }
}

# the columns' west edges on the 103 um wide outline of the plan, scaled to
# this one; the class 0 replay column is mirrored so that its pins face the
# channel, and the receive column backs onto it
set master [$db findMaster fakeregfile_128x64]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set column_height [expr {4 * $macro_height}]
set bottom [expr {$core_bottom + round(($die_height - $column_height) / 2 / $row_height - $core_bottom / $row_height) * $row_height}]
foreach {column plan_x orient} {receive 50 R0 replay0 60 MY replay1 90 R0} {
  set x [expr {round($plan_x / 103.0 * $die_width / $site_width) * $site_width}]
  set y [expr {$bottom + $column_height}]
  foreach inst [dict get $columns $column] {
    set y [expr {$y - $macro_height}]
    place_macro -macro_name $inst -location [list $x $y] -orientation $orient
  }
  dict set column_x $column $x
}

# room in front of each pin face for the hold buffers of the 50 ps input
# hold: about five buffers an input, at the density placement aims for; a
# soft blockage keeps logic out and lets repair put buffers in
set buffer [$db findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / ($dbu * $dbu)}]
set inputs 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match wmask_in* [$mterm getName]] && ![string match *clk [$mterm getName]]} {
    incr inputs
  }
}
set depth [expr {4 * $inputs * 5 * $buffer_area / ($column_height * $::env(PLACE_DENSITY))}]
set depth [expr {ceil($depth / $site_width) * $site_width}]
foreach {column side} {receive west replay0 east replay1 west} {
  set boxes [lmap name [dict get $columns $column] {[$block findInst $name] getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set reach [expr {round($depth * $dbu)}]
  if {$side eq "west"} {
    set blockage [odb::dbBlockage_create $block [expr {$x0 - $reach}] $y0 $x0 $y1]
  } else {
    set blockage [odb::dbBlockage_create $block $x1 $y0 [expr {$x1 + $reach}] $y1]
  }
  $blockage setSoft
}
utl::info FLW 922 [format "macro placement: columns at x %s, y %.3f to %.3f, hold buffer room %.3f um" \
  [dict values $column_x] $bottom [expr {$bottom + $column_height}] $depth]
