# gate every group of enabled flops at the stock flow's flop mapping; the
# gates' test enables are tied low here and joined to scan_en with the chains
proc dfflibmap {args} {
  set gate ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
  yosys clockgate -pos $gate ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

# the ECO's resynthesis of the patched RTL (make eco-synth) hands ABC its
# logic in the order of release 1.1's synthesis (scripts/abc_order.py): a
# reference synthesis of release 1.1's RTL keeps ABC's input (ABC_ORDER_SAVE),
# and the patched synthesis lists its own logic in that order (ABC_ORDER_REF).
# The netlist written for JSON names the flip-flops and ports that drive ABC's
# inputs; Yosys sorts the design when it writes one, so the reference writes it
# only after ABC has run. Without either variable, as for release 1.1, abc runs
# as the stock script calls it
proc abc {args} {
  set wrapper [file normalize scripts/abc_order.py]
  if {[env_var_exists_and_non_empty ABC_ORDER_SAVE]} {
    yosys abc -exe $wrapper {*}$args
    yosys write_json $::env(ABC_ORDER_SAVE).json
  } elseif {[env_var_exists_and_non_empty ABC_ORDER_REF]} {
    set ::env(ABC_ORDER_JSON) $::env(OBJECTS_DIR)/abc_order.json
    yosys write_json $::env(ABC_ORDER_JSON)
    yosys abc -exe $wrapper {*}$args
  } else {
    yosys abc {*}$args
  }
}

source $::env(SCRIPTS_DIR)/synth.tcl
