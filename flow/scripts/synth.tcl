# gate every group of enabled flops at the stock flow's flop mapping; the
# gates' test enables are tied low here and joined to scan_en with the chains
proc dfflibmap {args} {
  set gate ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
  yosys clockgate -pos $gate ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
