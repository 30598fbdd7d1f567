# nets whose load pins come within margin of the slew limit on the routed
# block, one corner a session as sign-off times them. The fast corner binds
# on the long fanout nets, since its input pins are the larger loads. The
# typical session finds the clock leaves instead, whose limit holds at TT
if {$::env(ECO_CORNER) eq "fast"} {
  set libs $::env(FAST_LIB_FILES)
} elseif {$::env(ECO_CORNER) eq "typical"} {
  set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set libs $::env(SLOW_LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ECO_ODB)

# the hold search of func extracts these parasitics
if {![file exists $::env(ECO_SPEF)]} {
  utl::error FLW 960 "eco: no extracted parasitics at $::env(ECO_SPEF)"
}
read_spef $::env(ECO_SPEF)

set ::env(PADL_SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PADL_SDC)
set_propagated_clock [all_clocks]

# clock leaves
# register clock pins within margin of the 60 ps limit at TT. Their nets are
# leaves of the tree whose loads spread too far for one buffer, so the wire
# sets the slew and a stronger driver gains little
if {$::env(ECO_CORNER) eq "typical"} {
  set limit [expr {60.0 - $::env(ECO_CLOCK_SLEW_MARGIN)}]
  set worst {}
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} {
      continue
    }
    set net_name [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $worst $net_name] || $slew > [dict get $worst $net_name]} {
      dict set worst $net_name $slew
    }
  }
  set list [open $::env(ECO_SLEW_LIST).typical w]
  dict for {name slew} $worst {
    puts $list "$name $slew typical"
  }
  close $list
  utl::info FLW 966 "eco: [dict size $worst] clock leaves over $limit ps of slew at the typical corner"
  exit
}

# the kit's limit is 320 ps on every pin; a lower one for the design finds
# the pins within margin of it
set limit [expr {320.0 - $::env(ECO_SLEW_MARGIN)}]
set_max_transition $limit [current_design]
set report $::env(ECO_SLEW_LIST).$::env(ECO_CORNER).rpt
report_check_types -max_slew -violators -digits 2 > $report

set worst {}
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*$|^max slew$|^Pin\s+Limit|^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name pin_limit slew slack]} {
    utl::error FLW 961 "eco: unread line in $report: $line"
  }
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  if {[get_property $pin is_clock] || [llength $net] != 1} {
    utl::warn FLW 962 "eco: $name is over $limit ps of slew and is no data pin with one net"
    continue
  }
  set net_name [get_full_name $net]
  if {![dict exists $worst $net_name] || $slew > [dict get $worst $net_name]} {
    dict set worst $net_name $slew
  }
}
close $channel

set list [open $::env(ECO_SLEW_LIST).$::env(ECO_CORNER) w]
dict for {name slew} $worst {
  puts $list "$name $slew $::env(ECO_CORNER)"
}
close $list
utl::info FLW 963 "eco: [dict size $worst] nets over $limit ps of slew at the $::env(ECO_CORNER) corner"
