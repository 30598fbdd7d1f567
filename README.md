# Riversdale-PADL

Riversdale-PADL is the UniPro PHY adapter and data link layer of a UFS device controller. It joins a
two-lane source-synchronous PHY interface at 23.32 Gbps per lane to two 64-bit network-layer streams,
checks and returns frames with CRC-16, sequence numbers, acknowledgements, credits and replay, and runs
the power-mode and hibernate handshakes behind an AXI4-Lite register port. It is one flat block, `padl`,
on ASAP7 at a 1.0 GHz core clock, with twelve `fakeregfile_128x64` macros for the replay and receive
buffers.

![cells after global route](runs/grt-01.png)

Cells after global route (run grt-01), coloured by unit: receive lane 0 red and lane 1 orange at the
north and south ends of the west edge, transmit lanes 0 and 1 blue and light blue between them, the
receive core yellow, the transmit core green in the replay channel, PACP, registers and AXI slave purple
along the north edge, buffers and clock-tree cells grey. The black columns are, from west to east, the
receive buffer and the two replay columns.

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst)
and the runs in [runs/](runs/README.rst).

## Status

The block is **not signed off**. The RTL is frozen at commit 83c6519: every later RTL change needs a
reason from a report, a review or a failing test, named in its commit. The RTL, testbench, protocol
models, constraints and the flow through placement are complete, and the flow reaches global routing
with no overflow and every slack positive. The next detailed route runs with more tracks kept free on M2
and M3 (grt-02). Detailed routing, the GDS and a whole sign-off run are the
open work.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, stream ports (`words_per_cycle`) | at least 1.0 word per cycle | 1.000 | testbench workload, 83c6519 |
| sustained payload rate (`line_words_per_cycle`) | within the derived line capacity | 0.618 | testbench workload, 83c6519 |
| replay latency (`replay_latency_cycles`) | at most 9 core cycles | 7 | testbench replay, 83c6519 |
| testbench runs | all pass | 11 of 11 | sign-off bench, 83c6519 |
| coverage | 90% of lines and branches | passes | sign-off coverage, 83c6519 |
| mutants | 85% of 30, 70% of 20 in control | 25 of 30 (open), 16 of 20 | sign-off mutants, 83c6519 |
| size | about 50,000 cells (ceiling 100,000) | 48,429 at synthesis with `DESKEW_DEPTH` = 4, 7,003 um2 of standard cells | frz-01 synthesis, 83c6519 |
| starting utilization, aspect ratio | 54%, 1.8 | 54.2% with scan flops and taps, 1.80 (109.7 x 197.4 um die) | frz-01 placement check, 83c6519 |
| setup at SS, 5% OCV, at placement | within 5% of each period | core_clk +45 ps, ideal clocks | place-01 |
| setup and hold at global route | positive | setup +4.5 ps, hold +5.0 ps | frz-01, 83c6519 |
| core_clk insertion, skew | 350 ps, 80 ps | 411 ps, 87.5 ps (open) | own clock report, frz-01 tree, 83c6519 |
| lane clock insertion, skew | 350 ps, 80 ps | 192 to 221 ps, 26 to 32 ps | own clock report, frz-01 tree, 83c6519 |
| aclk insertion | 350 ps | 376 ps (open) | own clock report, frz-01 tree, 83c6519 |
| receive capture skew per lane | 80 ps | 6.5 and 2.9 ps | own clock report, frz-01 tree, 83c6519 |
| transmit skew per lane at the pins | 60 ps | -9.4 and 63.6 ps (lane 1 open) | own clock report, frz-01 tree, 83c6519 |
| SLVT share | at most 28% of cells | 6.4% | own clock report, frz-01 tree, 83c6519 |
| idle standard-cell power | at most 15% of full load | 31.1% (open, see below) | own power script on a clock tree of 22d5dcb |
| static IR drop | at most 3% per rail | not measured yet | |
| sign-off (`signoff run signoff/padl.toml`) | SIGNOFF PASS | lock, design, bench, coverage and the early checks pass; layout groups not run | |

The clock-tree figures come from placement parasitics and the register files have a typical view only,
so every timing figure through them is an estimate. The idle power ratio needs a second look: the
three root clock gates of core_clk are closed for the whole idle window and the flops behind them read zero
power, while the idle figure carries the lane clock trees and the always-on tree although the dump records
the clock ports toggling only once or twice, so the script's clock activity is in doubt.

Open items stand in [signoff/pending](signoff/pending) with their figures.

## Tools

The project needs the machine's sign-off command `signoff`, OpenROAD with OpenROAD-flow-scripts and its
asap7 platform (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog and OpenSTA. `make model` also needs the
Debian package `rumur`.

## Use

```
make ci          # the test command: sign-off of lock, design, bench, coverage and mutants, then the flow
                 # through placement with the floorplan and scan check and the early sign-off
make place       # synthesis, floorplan and placement under build/padl
make final       # through routing and GDS
make signoff     # the whole flow, then signoff run signoff/padl.toml and the own checks
make clock-report scan-shift power-ratio xcheck   # the own checks one by one
make model       # the Murphi models of the data link
```

`.ci/run` installs what it needs and calls `make ci`.
