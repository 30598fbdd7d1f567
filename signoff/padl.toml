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
