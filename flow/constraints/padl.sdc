# sign-off names the mode; the flow runs impl, which is func with scan_en
# left free, so that the shift paths between scan flops get hold repair too
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(PADL_SDC_MODE)]} {
  set mode $::env(PADL_SDC_MODE)
} else {
  set mode func
}
if {$mode ni {func shift impl}} {
  error "padl.sdc: unknown mode $mode"
}

set_units -time ps -capacitance fF

if {$mode eq "shift"} {
  set core_period 10000
  set aclk_divide 1
  set lane_period 10000
  set core_setup 300
  set aclk_setup 300
  set lane_setup 300
} else {
  set core_period 1000
  set aclk_divide 2
  set lane_period 1372
  set core_setup 30
  set aclk_setup 60
  set lane_setup 41.2
}
set hold_uncertainty 8
set aclk_period [expr {$core_period * $aclk_divide}]

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

# aclk, rising with every second core_clk edge
create_generated_clock -name aclk -source [get_ports core_clk] -divide_by $aclk_divide [get_ports aclk]
set_clock_uncertainty -setup $aclk_setup [get_clocks aclk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks aclk]

# lane receive clocks
create_clock -name rx_clk0 -period $lane_period [get_ports rx_clk0]
create_clock -name rx_clk1 -period $lane_period [get_ports rx_clk1]
set_clock_uncertainty -setup $lane_setup [get_clocks {rx_clk0 rx_clk1}]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {rx_clk0 rx_clk1}]

# lane transmit clock and the forwarded copies
create_clock -name tx_clk -period $lane_period [get_ports tx_clk]
create_generated_clock -name tx_fwd_clk0 -source [get_ports tx_clk] -divide_by 1 [get_ports tx_clk_out0]
create_generated_clock -name tx_fwd_clk1 -source [get_ports tx_clk] -divide_by 1 [get_ports tx_clk_out1]
set_clock_uncertainty -setup $lane_setup [get_clocks {tx_clk tx_fwd_clk0 tx_fwd_clk1}]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {tx_clk tx_fwd_clk0 tx_fwd_clk1}]

# scan control
# func holds the scan muxes and the reset bypass in their functional state,
# shift holds them in shift with every clock gate open, and impl holds only
# the reset bypass
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
} else {
  set_case_analysis 0 [get_ports scan_mode]

  # the register files missed sign-off hold by a few ps where the flow saw
  # 5 ps to spare, so the flow keeps 10 ps more at their clock pins
  set_clock_uncertainty -hold [expr {$hold_uncertainty + 10}] [get_pins -quiet {*u_macro/rclk *u_macro/wclk}]
}

# derating
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register file macros have a typical view only, so they carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# port electrical
# the hand-off views give the inputs a BUFx4's slew without its delay and leave
# the clock ports ideal and the outputs unloaded, because write_timing_model
# keeps a driving cell's delay in every arc and an output load in each
# clock-to-output table, and the top adds its own driver and load to both
if {[info exists ::env(PADL_SDC_VIEWS)] && $::env(PADL_SDC_VIEWS)} {
  set_input_transition 15 [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
}

source /opt/signoff/sdc.tcl

# lane receive data, launched by the PHY on the rising edge of rx_clkN and
# captured here on the falling edge
# shift mode shifts through the scan inputs, so the lane data ports take the same
# window against the mean arrival there, as every other port does
if {$mode eq "shift"} {
  set rx0_reference [at_mean_arrival rx_clk0]
  set rx1_reference [at_mean_arrival rx_clk1]
} else {
  set rx0_reference {-clock rx_clk0}
  set rx1_reference {-clock rx_clk1}
}
set_input_delay {*}$rx0_reference -min 150 [get_ports {rx_data0[*]}]
set_input_delay {*}$rx0_reference -max 600 [get_ports {rx_data0[*]}]
set_input_delay {*}$rx1_reference -min 150 [get_ports {rx_data1[*]}]
set_input_delay {*}$rx1_reference -max 600 [get_ports {rx_data1[*]}]

# lane transmit data against the forwarded clock at the pins
# data and clock leave on the same tx_clk edge, so the window of 60 ps either
# side is checked on that one edge: setup on the same edge, hold on the same edge
# (the proof is in the specification, section Transmit window)
if {$mode eq "shift"} {
  set tx_outside [at_mean_arrival tx_clk]
  set_output_delay {*}$tx_outside -min 0 [get_ports {tx_data0[*] tx_data1[*]}]
  set_output_delay {*}$tx_outside -max 2000 [get_ports {tx_data0[*] tx_data1[*]}]
} else {
  set_output_delay -clock tx_fwd_clk0 -max -60 [get_ports {tx_data0[*]}]
  set_output_delay -clock tx_fwd_clk0 -min 60 [get_ports {tx_data0[*]}]
  set_output_delay -clock tx_fwd_clk1 -max -60 [get_ports {tx_data1[*]}]
  set_output_delay -clock tx_fwd_clk1 -min 60 [get_ports {tx_data1[*]}]
  set_multicycle_path -setup 0 -to [get_ports {tx_data0[*] tx_data1[*]}]
  set_multicycle_path -hold -1 -to [get_ports {tx_data0[*] tx_data1[*]}]
}

# the flow leaves these ports out of repair: the forwarded clocks are balanced
# by hand after the tree, since with both corners loaded a generated clock's
# latency mixes them and hold repair chases the ports without end
if {$mode eq "impl"} {
  set_false_path -to [get_ports {tx_data0[*] tx_data1[*]}]
}

# network-layer streams
set core_outside [at_mean_arrival core_clk]
set stream_inputs [get_ports {net_tx_valid net_tx_sof net_tx_eof net_tx_tc net_tx_data[*] net_rx_ready}]
set stream_outputs [get_ports {net_tx_ready net_rx_valid net_rx_sof net_rx_eof net_rx_tc net_rx_data[*]}]
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_input_delay {*}$core_outside -max 400 $stream_inputs
set_output_delay {*}$core_outside -min 0 $stream_outputs
set_output_delay {*}$core_outside -max 400 $stream_outputs

# phy control outputs, registered on core_clk and held to the stream budget
set phy_outputs [get_ports {phy_tx_burst phy_pwr_mode[*] phy_hibern8}]
set_output_delay {*}$core_outside -min 0 $phy_outputs
set_output_delay {*}$core_outside -max 400 $phy_outputs

# axi4-lite registers
set aclk_outside [at_mean_arrival aclk]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set_input_delay {*}$aclk_outside -max 1000 $axi_inputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs
set_output_delay {*}$aclk_outside -max 1000 $axi_outputs

# scan chains: 0 to 3 on core_clk, 4 aclk, 5 rx_clk0, 6 rx_clk1, 7 tx_clk
set scan_budget [expr {$mode eq "shift" ? 2000 : 400}]
# the flow's own mode asks 15 ps more hold of the scan inputs: in rel-01 the
# path from scan_in[7] left the global-route stage inside the 5 ps margin and
# ended 0.2 ps short at FF once routed, since the reference register and its
# arrival differ a little between the flow's view and sign-off's
set scan_in_min [expr {$mode eq "impl" ? -15 : 0}]
foreach {bits clock} {{0 1 2 3} core_clk 4 aclk 5 rx_clk0 6 rx_clk1 7 tx_clk} {
  set outside [at_mean_arrival $clock]
  foreach bit $bits {
    set_input_delay {*}$outside -min $scan_in_min [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$outside -max $scan_budget [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$outside -max $scan_budget [get_ports "scan_out\[$bit\]"]
  }
}

# asynchronous inputs
# resets assert asynchronously and release through padl_reset_sync, and
# phy_wake enters through padl_sync, so each is bounded to one period of the
# domain that takes it instead of being timed against a clock
foreach {port period} [list core_rst_n $core_period aresetn $aclk_period \
    rx_rst0_n $lane_period rx_rst1_n $lane_period tx_rst_n $lane_period phy_wake $core_period] {
  set_max_delay $period -ignore_clock_latency -from [get_ports $port]
  set_false_path -hold -from [get_ports $port]
}

# clock domain crossings
# core_clk and the lane clocks are asynchronous, and every crossing goes
# through padl_sync or a Gray-coded FIFO, so each direction is bounded to one
# period of its source clock and has no hold check
foreach lane {rx_clk0 rx_clk1 tx_clk} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $lane]
  set_max_delay $lane_period -ignore_clock_latency -from [get_clocks $lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $lane]
  set_false_path -hold -from [get_clocks $lane] -to [get_clocks core_clk]
}
