set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
source $platform/liberty_suppressions.tcl

# the targets hold at the slow corner, where leakage also weighs most
# against the idle figure
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*] {
  if {![string match *SRAM* $lib] && ![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_db $::env(POWER_ODB)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source flow/scripts/rc.tcl
  estimate_parasitics -placement
}

set ::env(PADL_SDC_MODE) func
set ::clock_tree_built 1
source flow/constraints/padl.sdc
set_propagated_clock [all_clocks]

foreach {window vcd} $::env(POWER_WINDOWS) {
  puts "WINDOW $window"
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  report_activity_annotation
  report_power -digits 6
}
