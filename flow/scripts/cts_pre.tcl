# the tree builder puts register file clock pins on a macro tree of its own,
# clocked well before the flops of the same net; such pins are taken off the
# net here and joined to the register tree's leaves once it is built. A net
# that clocks only macros keeps them.
set block [ord::get_db_block]
set ::padl_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term {rclk wclk} {
    set iterm [$inst findITerm $term]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set registers 0
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
        incr registers
      }
    }
    if {$registers} {
      lappend ::padl_macro_clocks [list [$inst getName] $term [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 940 "clock tree: [llength $::padl_macro_clocks] register file clock pins held back"
