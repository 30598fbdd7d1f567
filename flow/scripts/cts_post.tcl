set block [ord::get_db_block]

# each register file clock pin joins the leaf net of its own branch whose
# nearest flop is closest to it, so that it is clocked with its registers
foreach entry $::padl_macro_clocks {
  lassign $entry inst_name term root_name
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm $term] getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set waiting [list [$block findNet $root_name]]
  set best NULL
  set best_distance ""
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match clk* [$load getName]] && [llength [$load getITerms]] <= 4} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend waiting [$output getNet]
          }
        }
        continue
      }
      lassign [$iterm getAvgXY] found px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    set best [$block findNet $root_name]
  }
  [$inst findITerm $term] connect $best
}

# port budgets count from the built tree
set ::clock_tree_built 1
source $::env(PADL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
