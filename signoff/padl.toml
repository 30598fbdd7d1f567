include = "signoff/padl.limits.toml"
design = "design.json"
patience = 4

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
