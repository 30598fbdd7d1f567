# Detailed routing again on a routed database, with nothing changed: how many
# violations the router finds in its own first pass. Run with openroad -exit:
#   T=threads DB=routed.odb GUIDE=route.guide RMFILL=0|1 OUT=folder openroad -exit -no_init scripts/drt_reload_probe.tcl
# RMFILL=1 takes the fillers out first, as the ECO's stage 1 does.
set_thread_count $::env(T)
read_db $::env(DB)
if {$::env(RMFILL)} {
  remove_fillers
}
read_guides $::env(GUIDE)
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
puts "drt reload probe: $guided nets with guides"
detailed_route -output_drc $::env(OUT)/drc.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter 1
puts "drt reload probe: [detailed_route_num_drvs] violations"
