# Riversdale-PADL

Riversdale-PADL is the UniPro PHY adapter and data link layer of a UFS device controller. It joins a
two-lane source-synchronous PHY interface at 23.32 Gbps per lane to two 64-bit network-layer streams,
checks and returns frames with CRC-16, sequence numbers, acknowledgements, credits and replay, and runs
the power-mode and hibernate handshakes behind an AXI4-Lite register port. It is one flat block, `padl`,
on ASAP7 at a 1.0 GHz core clock, with twelve `fakeregfile_128x64` macros for the replay and receive
buffers.

![placed layout](runs/place-01.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the design review in [doc/design_review.rst](doc/design_review.rst)
and the runs in [runs/](runs/README.rst).

## Status

The block is **not signed off**. The RTL, testbench, protocol models, constraints and the flow through
placement are complete; the clock tree, routing, GDS and a whole sign-off run are the next work.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, stream ports (`words_per_cycle`) | at least 1.0 word per cycle | 1.000 | testbench workload, d56021b |
| sustained payload rate (`line_words_per_cycle`) | within the derived line capacity | 0.618 | testbench workload, d56021b |
| replay latency (`replay_latency_cycles`) | at most 9 core cycles | 7 | testbench replay, d56021b |
| size | about 50,000 cells (ceiling 100,000) | 48,151 at synthesis with `DESKEW_DEPTH` = 4 | place-01 |
| starting utilization, aspect ratio | 54%, 1.8 | 54.2%, 1.80 (109.4 x 196.8 um die) | place-01 |
| setup at SS, 5% OCV, before the tree | within 5% of each period | core_clk +45 ps; lane capture and forwarded clocks wait for the tree | place-01 |
| SLVT share | at most 28% of cells | 7.3% after placement | place-01 |
| clock insertion and skew | 350 ps, 80 ps | not measured yet | |
| transmit skew per lane at the pins | 60 ps | not measured yet | |
| receive capture skew per lane | 80 ps | not measured yet | |
| idle standard-cell power | at most 15% of full load | not measured yet | |
| static IR drop | at most 3% per rail | not measured yet | |
| sign-off (`signoff run signoff/padl.toml`) | SIGNOFF PASS | lock, design and bench pass; layout groups not run | |

Open items stand in [signoff/pending](signoff/pending) with their figures.

## Tools

The project needs the machine's sign-off command `signoff`, OpenROAD with OpenROAD-flow-scripts and its
asap7 platform (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog and OpenSTA. `make model` also needs the
Debian package `rumur`.

## Use

```
make ci          # the test command: sign-off of lock, design and bench, then the flow through placement
make place       # synthesis, floorplan and placement under build/padl
make final       # through routing and GDS
make signoff     # the whole flow, then signoff run signoff/padl.toml
make model       # the Murphi models of the data link
```

`.ci/run` installs what it needs and calls `make ci`.
