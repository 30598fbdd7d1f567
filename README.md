# Riversdale-PADL

Riversdale-PADL is the UniPro PHY adapter and data link layer of a UFS device controller. It joins a
two-lane source-synchronous PHY interface at 23.32 Gbps per lane to two 64-bit network-layer streams,
checks and returns frames with CRC-16, sequence numbers, acknowledgements, credits and replay, and runs
the power-mode and hibernate handshakes behind an AXI4-Lite register port. It is one flat block, `padl`,
on ASAP7 at a 1.0 GHz core clock, with twelve `fakeregfile_128x64` macros for the replay and receive
buffers.

![routed block, M2 to M7](runs/frz-02.png)

The routed block of run frz-02 (frozen RTL), M2 blue, M3 red, M4 green, M5 orange, M6 purple and M7
grey, drawn from its GDS by `scripts/layout_picture.py`. The two open columns are the replay register
files, under their M5 and M6 straps; the receive buffer's column lies under the dense wiring to the west.
The placement by unit is shown in [runs/grt-01.png](runs/grt-01.png).

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst)
and the runs in [runs/](runs/README.rst).

## Status

The block is **not signed off**. The RTL is frozen at commit 83c6519: every later RTL change needs a
reason from a report, a review or a failing test, named in its commit. The flow runs from a clean checkout
to GDS (`make final`), and run frz-02 took the frozen RTL to a routed block with no detailed-routing
violation and through a whole `signoff run`. DRC and LVS pass on its GDS, as do antenna, placement, the
power grid, routing, equivalence, the corners, the constraints and the testbench with coverage. What
failed there stands in [signoff/pending](signoff/pending) with its figure and the class of fix, and the
run is described in [runs/frz-02.rst](runs/frz-02.rst). Run frz-04 rebuilds the clock trees in SLVT around
the root gates (see [runs/cts-04.rst](runs/cts-04.rst)) and was in detailed routing when these figures
were written; `flow/scripts/eco.tcl` (`make eco`, part of `make final`) then mends the slew, scan-port and
hold items on the routed database.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, stream ports (`words_per_cycle`) | at least 1.0 word per cycle | 1.000 | testbench workload, 83c6519 |
| sustained payload rate (`line_words_per_cycle`) | within the derived line capacity | 0.618 | testbench workload, 83c6519 |
| replay latency (`replay_latency_cycles`) | at most 9 core cycles | 7 | testbench replay, 83c6519 |
| testbench runs | all pass | 11 of 11 on RTL | sign-off bench, frz-02 |
| gate-level runs | all pass | fail (open, bench defect found) | sign-off gatesim, frz-02 |
| coverage | 90% of lines and branches | passes | sign-off coverage, frz-02 |
| mutants | 85% of 30, 70% of 20 in control | 25 of 30 (open), 16 of 20 | sign-off mutants, frz-02 |
| size | about 50,000 cells (ceiling 100,000) | 48,429 at synthesis with `DESKEW_DEPTH` = 4, 7,003 um2 of standard cells | frz-02 synthesis, 83c6519 |
| starting utilization, aspect ratio | 54%, 1.8 | 54.2% with scan flops and taps, 1.80 (109.7 x 197.4 um die) | frz-01 placement check, 83c6519 |
| setup and hold, every mode and corner | positive | -78 ps output setup on `tx_data1`, -2.3 ps hold on 7 endpoints (open) | sign-off slack, frz-02 |
| DRC, LVS, antenna | clean | clean | sign-off, frz-02 |
| core_clk insertion, skew | 350 ps, 80 ps | 408.7 ps, 123.9 ps routed (open); 310.5 ps, 61.3 ps at the tree | own clock report, frz-02 routed, frz-04 tree |
| lane clock insertion, skew | 350 ps, 80 ps | 181 to 205 ps, 28 to 31 ps routed | own clock report, frz-02 |
| aclk insertion | 350 ps | 337.2 ps routed; 278.0 ps at the tree | own clock report, frz-02, frz-04 |
| receive capture skew per lane | 80 ps | 8.7 and 3.2 ps routed | own clock report, frz-02 |
| transmit skew per lane at the pins | 60 ps | 11.2 and 77.8 ps routed (lane 1 open); -27.2 and -26.5 ps at the tree | own clock report, frz-02, frz-04 |
| SLVT share | at most 28% of cells | 6.4% routed; 9.1% at the tree | own clock report, frz-02, frz-04 |
| idle standard-cell power | at most 15% of full load | 8.7% with placement parasitics | own power script, frz-02 tree |
| static IR drop | at most 3% per rail | 3.86% VDD, 4.02% VSS (open) | sign-off ir, frz-02 |
| scan shift, every chain | no mismatch | 8 chains, 12,221 flops, no mismatch | own scan shift, frz-02 final netlist |
| no unknown control output after reset | none | none in 2,000 cycles | own four-state check (RTL) |
| sign-off (`signoff run signoff/padl.toml`) | SIGNOFF PASS | not reached (open items listed) | frz-02 |

The register files have a typical view only, so every timing figure through them is an estimate. The
clock-tree figures "at the tree" use placement parasitics. The IR-drop feed points assume chip M8 straps
every 49.2 um per rail, which the plan does not give.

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
