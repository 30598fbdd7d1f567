include = "signoff/padl.limits.toml"
design = "design.json"
patience = 4

# the register-file port gates keep the workload's power under release 1.1's
[[goal]]
figure = "power_mw"
max = 60

[files]
synth = "build/padl/results/asap7/padl/base/1_2_yosys.v"
odb = "build/padl/results/asap7/padl/base/6_final.odb"
gds = "build/padl/results/asap7/padl/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/padl.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/padl_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# synthesis recodes the transmit link's word-kind register, which has no
# reset, to one-hot, so no start state of the netlist matches the RTL's
[[retimed]]
registers = ["u_tx_core.u_tx_link.m_kind"]
reason = "Yosys recodes m_kind, a state register without reset, to one-hot; it is loaded before it is read after every reset"

# asynchronous inputs of the block
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "aresetn", "rx_rst0_n", "rx_rst1_n", "tx_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through padl_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["phy_wake"]
reason = "PHY wake-up request, an outside pin with no clock"

# crossings inside the block, each through padl_sync or a FIFO behind one
[[crossing]]
scheme = "synchroniser"
from = [
  "u_rx_lane*.u_block_sync.locked", "u_rx_lane*.u_block_sync.lock_lost",
  "u_rx_lane*.u_elastic_buffer.u_fifo.rd_acknowledge", "u_rx_lane*.u_elastic_buffer.u_fifo.rd_gray",
  "u_rx_lane*.u_elastic_buffer.u_fifo.rd_request", "u_rx_lane*.u_elastic_buffer.u_fifo.wr_acknowledge",
  "u_rx_lane*.u_elastic_buffer.u_fifo.wr_gray", "u_rx_lane*.u_elastic_buffer.u_fifo.wr_request",
  "u_tx_lane*.eob_toggle",
  "u_tx_lane*.u_lane_buffer.u_fifo.rd_acknowledge", "u_tx_lane*.u_lane_buffer.u_fifo.rd_gray",
  "u_tx_lane*.u_lane_buffer.u_fifo.rd_request", "u_tx_lane*.u_lane_buffer.u_fifo.wr_acknowledge",
  "u_tx_lane*.u_lane_buffer.u_fifo.wr_gray", "u_tx_lane*.u_lane_buffer.u_fifo.wr_request",
]
reason = "Gray pointers, reset request and acknowledge toggles, the EOB toggle, the block lock and its loss flag, each into padl_sync"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_tx_reset.reset_out", "u_clock_reset.u_rx0_reset.reset_out", "u_clock_reset.u_rx1_reset.reset_out"]
modes = ["func"]
reason = "the transmit and lane resets, released in their own clocks, pass into core_clk through padl_sync"

[[crossing]]
scheme = "qualified"
from = ["u_rx_lane*.u_elastic_buffer.u_fifo.storage", "u_tx_lane*.u_lane_buffer.u_fifo.storage"]
reason = "FIFO words, read only behind the synchronised Gray write pointer"

# AXI4-Lite registers are whole words and every access is answered OKAY
[[allow]]
what = "constant_output"
names = ["s_axi_bresp*", "s_axi_rresp*"]
reason = "every access gets an OKAY response"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words, so the byte offset is ignored"

# budgets the specification gives no figure for: the PHY control outputs and the
# scan ports take the stream budget in func and a fifth of the 10 ns shift period
[[timing.port]]
name = "phy_*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "rx_data*"
modes = ["shift"]
input_ns = [0.150, 0.600]

[[timing.port]]
name = "tx_data*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "net_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name = "phy_*"
modes = ["shift"]
output_ns = [0.0, 0.400]

# power of the workload window, fed where the chip's horizontal M8 straps (each rail
# every 49.2 um) would cross the block's M7 straps
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
  ["M7", 9.18, 12.3], ["M7", 19.98, 12.3], ["M7", 30.78, 12.3], ["M7", 41.58, 12.3], ["M7", 52.38, 12.3],
  ["M7", 63.18, 12.3], ["M7", 73.98, 12.3], ["M7", 84.78, 12.3], ["M7", 95.58, 12.3], ["M7", 106.38, 12.3],
  ["M7", 9.18, 61.5], ["M7", 19.98, 61.5], ["M7", 30.78, 61.5], ["M7", 41.58, 61.5], ["M7", 52.38, 61.5],
  ["M7", 63.18, 61.5], ["M7", 73.98, 61.5], ["M7", 84.78, 61.5], ["M7", 95.58, 61.5], ["M7", 106.38, 61.5],
  ["M7", 9.18, 110.7], ["M7", 19.98, 110.7], ["M7", 30.78, 110.7], ["M7", 41.58, 110.7], ["M7", 52.38, 110.7],
  ["M7", 63.18, 110.7], ["M7", 73.98, 110.7], ["M7", 84.78, 110.7], ["M7", 95.58, 110.7], ["M7", 106.38, 110.7],
  ["M7", 9.18, 159.9], ["M7", 19.98, 159.9], ["M7", 30.78, 159.9], ["M7", 41.58, 159.9], ["M7", 52.38, 159.9],
  ["M7", 63.18, 159.9], ["M7", 73.98, 159.9], ["M7", 84.78, 159.9], ["M7", 95.58, 159.9], ["M7", 106.38, 159.9],
]
sources.VSS = [
  ["M7", 3.78, 36.9], ["M7", 14.58, 36.9], ["M7", 25.38, 36.9], ["M7", 36.18, 36.9], ["M7", 46.98, 36.9],
  ["M7", 57.78, 36.9], ["M7", 68.58, 36.9], ["M7", 79.38, 36.9], ["M7", 90.18, 36.9], ["M7", 100.98, 36.9],
  ["M7", 3.78, 86.1], ["M7", 14.58, 86.1], ["M7", 25.38, 86.1], ["M7", 36.18, 86.1], ["M7", 46.98, 86.1],
  ["M7", 57.78, 86.1], ["M7", 68.58, 86.1], ["M7", 79.38, 86.1], ["M7", 90.18, 86.1], ["M7", 100.98, 86.1],
  ["M7", 3.78, 135.3], ["M7", 14.58, 135.3], ["M7", 25.38, 135.3], ["M7", 36.18, 135.3], ["M7", 46.98, 135.3],
  ["M7", 57.78, 135.3], ["M7", 68.58, 135.3], ["M7", 79.38, 135.3], ["M7", 90.18, 135.3], ["M7", 100.98, 135.3],
  ["M7", 3.78, 184.5], ["M7", 14.58, 184.5], ["M7", 25.38, 184.5], ["M7", 36.18, 184.5], ["M7", 46.98, 184.5],
  ["M7", 57.78, 184.5], ["M7", 68.58, 184.5], ["M7", 79.38, 184.5], ["M7", 90.18, 184.5], ["M7", 100.98, 184.5],
]

# the peer run holds a second block, while the bench holds the design once as dut
[[extra_bench]]
top = "padl_tb"
files = ["sim/fakeregfile_128x64.v", "model/padl_ref_pkg.sv", "build/bench/tb/padl_phy_model.sv", "build/bench/tb/padl_tb.sv"]
defines = ["PADL_PEER"]
timescale = "1ns/1ps"
plusargs = ["+test=peer"]

# the unit checks: root clock-gate and register-file enables and the reset synchronizers, seen at
# their own boundaries, which the design's bench may not reach
[[extra_bench]]
top = "padl_tb"
files = ["sim/fakeregfile_128x64.v", "model/padl_ref_pkg.sv", "build/bench/tb/padl_phy_model.sv", "build/bench/tb/padl_tb.sv",
         "tests/cases/padl_unit_checks.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=idle", "+test=resets +then=relock"]

# the register-file port gates, at their pins and the macros' clock pins, with
# scan_en raised for a few cycles in the first reset; the design's bench keeps
# it low and cannot see the gates at the ports
[[extra_bench]]
top = "padl_tb"
files = ["sim/fakeregfile_128x64.v", "model/padl_ref_pkg.sv", "build/bench/tb/padl_phy_model.sv", "build/bench/tb/padl_tb.sv",
         "tests/cases/padl_rf_gate_checks.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=idle"]
