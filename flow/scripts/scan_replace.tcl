# every plain flop becomes the scan flop of the same drive and flavour; the
# flops with an asynchronous clear in padl_reset_sync have no scan twin and
# stay off the chains
set block [ord::get_db_block]
set db [ord::get_db]

# odb cannot swap to a master with more pins, so each flop is rebuilt under
# its own name
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFF([HL])QN(x[0-9]+)} $master_name {SDF\1\2} scan_name]} {
    continue
  }
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "no scan flop $scan_name for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  odb::dbInst_destroy $inst
  incr replaced
}
utl::info FLW 902 "scan replace: $replaced flops"
