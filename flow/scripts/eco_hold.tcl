# hold endpoints short of margin at FF on the routed block
# sign-off times one corner and one mode a session, so this does too: with
# the slow corner loaded beside it, hold repair saw some hundred times as
# many misses
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)

# extracted parasitics, written by the first mode and read by the next
# the technology LEF has no cut resistance, so the kit's via table is used
if {![file exists $::env(ECO_SPEF)]} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF).partial
  file rename -force $::env(ECO_SPEF).partial $::env(ECO_SPEF)
}
read_spef $::env(ECO_SPEF)

set ::env(PADL_SDC_MODE) $::env(ECO_MODE)
set ::clock_tree_built 1
read_sdc $::env(PADL_SDC)
set_propagated_clock [all_clocks]

# open clock gates
# with ENA or SE held at 1, the timer drops the kit ICG's unconditional CLK to
# GCLK arc for a conditional one that has no rising edge, so in shift every
# gate would leave its registers and macros without the hold checks that
# sign-off makes. SE is held at 0 on those gates instead, all in one command,
# since each setting propagates the constants again; the timer warns of each
# (STA-1521)
suppress_message STA 1521
set enables {}
foreach gate [get_cells -hierarchical -filter {ref_name =~ ICG*} *] {
  set enable [get_pins [get_full_name $gate]/SE]
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    lappend enables $enable
  }
}
if {[llength $enables]} {
  set_case_analysis 0 $enables
}

# a gate that still passes no rising edge stops the stage
set closed {}
foreach gate [get_cells -hierarchical -filter {ref_name =~ ICG*} *] {
  set name [get_full_name $gate]
  if {[sta::pin_sim_logic_value [get_pins $name/CLK]] ne "X"} {
    continue
  }
  foreach vertex [[get_pins $name/GCLK] vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge cond] eq "" && [$edge role] eq "combinational" && [$edge is_disabled_constant]} {
        lappend closed $name
      }
    }
    $edges finish
  }
}
if {[llength $closed]} {
  utl::error FLW 983 "eco: [llength $closed] clock gates pass no rising edge in $::env(ECO_MODE), [lindex $closed 0] first"
}
utl::info FLW 982 "eco: [llength $enables] clock gates held open in $::env(ECO_MODE)"

set margin $::env(ECO_HOLD_MARGIN)
set found {}
set skipped 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [$pin instance]]

  # ports and macro pins need another fix than a delay cell on the pin
  if {[$pin is_top_level_port] || [[$inst getMaster] isBlock]} {
    utl::warn FLW 981 "eco: $name is short of hold by [format %.1f [expr {$margin - $slack}]] ps and gets no delay cell"
    incr skipped
    continue
  }
  lappend found [format "%s %.1f %s" $name $slack $::env(ECO_MODE)]
}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins} -digits 1

set list [open $::env(ECO_HOLD_LIST).$::env(ECO_MODE) w]
foreach line $found {
  puts $list $line
}
close $list
utl::info FLW 980 "eco: [llength $found] endpoints in $::env(ECO_MODE) below $margin ps of hold slack"
