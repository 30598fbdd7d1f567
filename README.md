# Riversdale-PADL

Riversdale-PADL is the UniPro PHY adapter and data link layer of a UFS device controller. It joins a
two-lane source-synchronous PHY interface at 23.32 Gbps per lane to two 64-bit network-layer streams,
checks and returns frames with CRC-16, sequence numbers, acknowledgements, credits and replay, and runs
the power-mode and hibernate handshakes behind an AXI4-Lite register port. It is one flat block, `padl`,
on ASAP7 at a 1.0 GHz core clock, with twelve `fakeregfile_128x64` macros for the replay and receive
buffers.

![routed block by unit](runs/lay-04-units.png)

Release 1.6's routed block (run lay-04), each cell coloured by the unit it serves or else by the unit
of most of its neighbours; the register files are hatched and the pin groups labelled. The lanes sit on
the west edge by their pins, the receive link and its buffer column in the middle, and the transmit link
with the replay columns to the east by the network-layer streams.

Documents: the [specification](doc/spec.rst), the [interface](doc/interface.rst), the
[integration manual](doc/integration.rst), the per-lane [margins](doc/margins.rst), the
[design review](doc/design_review.rst), the [release notes](doc/release_notes.rst) (each release's
changes, known weaknesses and moved figures) and the [runs](runs/README.rst) with their records.

## Status

**Release 1.6 is signed off** (run [lay-04](runs/lay-04.rst), commit 150376b). `make signoff
NUM_CORES=10 RUN=lay-04` ran in a fresh clone with an empty build folder, from RTL to GDS with the
hold, slew and clock-leaf ECO, and ended `SIGNOFF PASS padl: 28 passed`. Every own check passed on the
same database (clock report, transmit skew, scan shift, power ratio, four-state check, hand-off views
and their model check, margins, picture, register-file clocks), and `signoff run --release` on that
build then ended `SIGNOFF PASS padl: 29 passed`. One target of the table below is missed in release
1.6: the worst setup slack is +7.5 ps against release 1.1's +11.0 ps.

**The head adds a setup step** (`flow/scripts/vt_setup.tcl`, commit 0b2ceb2), which takes data cells
of paths within 14 ps of setup at SS one threshold lower before finishing, with no cell moved and no
wire changed. Its run [lay-05](runs/lay-05.rst), `make signoff NUM_CORES=10 RUN=lay-05` in a fresh clone
of 0b2ceb2 on a copy of lay-04's build (only the setup step and finishing ran again), took two buffers
to SLVT and ended `SIGNOFF PASS padl: 28 passed` at +13.6 ps, with every own check passing, and
`signoff run --release` on its build ended `SIGNOFF PASS padl: 29 passed`. lay-05 is not from an empty
build folder, so it is not a release.

Release 1.6 mends PF-10: in release 1.5 a resume ended on any RESUME token of the peer, so with
`PACP_TIMEOUT` below a round trip a resume could end on RESUME_ACKs that answered the one before, and
the peer then applied a change that the block had dropped. RESUME_REQ now carries a tag for each resume,
which RESUME_ACK returns, and a resume ends only on its own answer or on a RESUME_REQ of a new resume of
the peer; an INIT_REQ no longer ends it (specification, Failed handshake). The message model checks the
rules with a failed handshake allowed at any time (7,785,107 states), and the bench run `resume_stale`
fails on release 1.5's RTL and passes on release 1.6's.

**Release 1.5** (run [lay-03](runs/lay-03.rst), commit 53c7e93) passed `signoff run --record`, **release
1.4** is signed off (run [rel-11](runs/rel-11.rst), commit ad6baf2, SIGNOFF PASS with `--release`), and
so are **release 1.2** (run [rel-10](runs/rel-10.rst), commit 34f0761) and **release 1.1** (commit
2c487da, run [rel-05](runs/rel-05.rst)). Release 1.3, an ECO on release 1.2, was never signed off and is
not delivered.

## Targets and results

Release 1.1 figures are rel-05's, release 1.5 figures lay-03's (sign-off with `--record` at 53c7e93
and the own checks), and release 1.6 figures lay-04's (`make signoff` at 150376b, sign-off and own
checks). The head's column is lay-05's, whose sign-off and own checks repeat lay-04's figures except
where it says. The register files have a typical view only, and the kit's model charges every clock
edge, so every power figure that holds them is an estimate.

| target | limit | release 1.1 (rel-05) | release 1.5 (lay-03) | release 1.6 (lay-04) | head, setup step (lay-05) |
|---|---|---|---|---|---|
| sign-off power at the workload, TT | at most 60 mW | 105.2 mW | 46.5 mW (register files' estimate 25.9) | 46.7 mW (register files' estimate 25.9) | as lay-04 |
| standard-cell leakage at SS, idle and workload | 30% below release 1.1 | 1.395, 1.128 mW | 0.928 mW idle (33.5% lower); workload not rerun | 0.934, 0.744 mW (33.0%, 34.0% lower) | as lay-04 |
| leakage by group at SS, idle: sequential, combinational, clock | reported | 0.302, 0.379, 0.714 mW | 0.055, 0.133, 0.741 mW | 0.052, 0.136, 0.746 mW | as lay-04 |
| idle standard-cell power at SS, ratio to full load | below release 1.1's, ratio at most 15% | 2.145 mW, 11.7% | not rerun with the mended script (9.6% with release 1.4's bench) | 1.689 mW, 9.6% | as lay-04 |
| full-load standard-cell power at SS | reported | 18.34 mW | not rerun | 17.51 mW | as lay-04 |
| worst setup, every mode and corner | positive, no lower than release 1.1's | +11.0 ps (lane 1 transmit, SS) | +10.8 ps (SS, below release 1.1's +11.0) | +7.5 ps (input `net_tx_sof`, SS; missed) | +13.6 ps (lane 0 transmit, SS) |
| worst hold, every mode and corner | positive, no lower than release 1.1's | +2.51 ps (lane 0 transmit, SS) | +5.08 ps (FF) | +4.09 ps (FF) | as lay-04 |
| transmit window margins at SS, hold / setup | data within 60 ps of the forwarded clock | lane 0 2.5 / 16.2, lane 1 9.9 / 11.0 ps | lane 0 10.2 / 10.8, lane 1 5.7 / 15.1 ps | lane 0 5.4 / 13.6, lane 1 7.2 / 15.2 ps | as lay-04 |
| throughput, payload rate, replay latency | 1.0 word per cycle, line capacity, 9 cycles | 1.000, 0.618, 7 | 1.000, 0.618, 7 | 1.000, 0.618, 7 | as lay-04 |
| testbench, gate-level runs | all pass | pass, 24 of 24 | pass (19 of 19 items), 24 of 24 | pass (19 of 19 items), 24 of 24 | as lay-04 |
| coverage, lines and branches | 90% | 99.2%, 98.5% | 99.5%, 98.7% | 99.5%, 98.7% | as lay-04 |
| mutants, all and control | 85%, 70% | 100%, 100% with the extra benches; 93.3%, 95.0% by the design's own bench (release bars) | 100%, 95.0% with the extra benches | 100%, 100% with the extra benches; 93.3%, 90.0% by the design's own bench | as lay-04 |
| size, outline | about 50,000 cells; 21,700 um2 | 55,082 cells; 21,646 um2 | 55,598 cells; 21,646 um2 | 56,099 cells; 21,646 um2 | as lay-04 |
| core_clk insertion, skew | 350 ps, 80 ps | 320.5, 68.5 ps | 326.9, 75.1 ps | 333.8, 78.1 ps | as lay-04 |
| lane clocks and aclk insertion, skew | 350 ps, 80 ps | at most 295.0 ps, 27.4 ps | at most 292.0 ps, 23.0 ps | at most 313.4 ps, 39.0 ps | as lay-04 |
| clock-pin slew at TT | 60 ps | 52.4 ps | 49.8 ps | 51.2 ps | as lay-04 |
| worst data slew, every corner | 320 ps | not recorded | within 320 ps (electrical passed) | 298.1 ps (SS) | as lay-04 |
| SLVT share | at most 28% | 8.3% | 4.0% | 4.2% | 4.2% (2 cells more) |
| static IR drop | at most 3% | 2.16% | 1.16% | 1.30% | as lay-04 |
| DRC, LVS, routing | clean | clean | clean | clean | as lay-04 |
| register-file port clocks against accesses | edges only with an access | (no gates) | pass, RTL and final netlist | pass, RTL and final netlist | as lay-04 |
| scan shift, four-state after reset | no mismatch, no unknown | pass | pass (8 chains) | pass (8 chains, 12,307 flops) | as lay-04 |
| equivalence with the synthesised RTL | proved | pass | pass (6 of 6 items) | pass (6 of 6 items) | as lay-04 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | --record: SIGNOFF PASS, 28 passed; no --release run | --record: SIGNOFF PASS, 28 passed; --release: SIGNOFF PASS, 29 passed | --record: SIGNOFF PASS, 28 passed; --release: SIGNOFF PASS, 29 passed |

## Open items

- **Setup misses release 1.1's figure**: +7.5 ps at SS in lay-04 against +11.0 ps, the goal "no lower
  than release 1.1's". The path is the input budget of `net_tx_sof` into the enable of the transmit
  branch's clock gate, twelve cells deep, whose clock pin sits 124 ps ahead of the port budget's
  reference register. The setup step, written after lay-04, meets the target at the head (lay-05,
  +13.6 ps), but release 1.6 itself keeps +7.5 ps.
- No `--release` run has been made for release 1.5. By the design's own bench alone, which binds at a
  release, four mutants survive in lay-04's release run: `u_rx_core.u_stream.busy` and
  `u_rx_core.u_stream.bf_valid` stuck at 1 in the receive core's busy terms, `read_select[7]` of the
  replay buffer stuck at 1 at a macro's read enable, and `!sof_waiting` stuck at 0 in the transmit
  link's `frame_open`. The extra benches catch all four.
- A confirm already in the frame mux register when the PACP unit acts on the peer's RESUME_REQ still
  leaves, with no change recorded and `pacp_fail` clear (PF-9); the peer ignores it. A RESUME_REQ in the
  register when a resume ends also leaves, after the RSS.
- The resume is tested in loopback with the bench's PHY model as the far end; the two-block peer run has
  no failed handshake, and a release 1.5 block as the peer returns no tag. The message model takes 250
  to 280 s of its five minutes, holds three tag values and checks one channel fault with one failed
  handshake, or two failed handshakes, but not two faults and a failure.
- INIT_REQ and INIT_ACK carry no tag, since the locked reference model gives them none, so an INIT_ACK
  that answered an earlier link start might end a later one. This is a reading of the rules, not a
  seen failure: no test or model run covers a core reset of one end while an INIT_ACK of the other is
  on the line.
- **Thin margins.** core_clk skew is 78.1 ps against 80 (lay-03: 75.1 ps), and the transmit window
  leaves 5.4 ps of hold on lane 0 at SS.
- FR-2's test covers an INIT_REQ during the preamble only; the waits for lane-buffer room and behind an
  SOS are not reached from the ports. FR-5's test never brought two rewinds before one RSS in the bench,
  so the shared RSS itself is not exercised.
- **Clock cells keep their flavour**, so most of the idle leakage stays in the clock trees.
- The transmit window step takes cells to another threshold against the swap's direction, to widen the
  narrower lane margin.
- Release 1.3 (not delivered) missed its hold goal and one slew in fix-03, and has no release run;
  its scripts stay in the tree at adc871b.
- CI (`make ci`) misses its 20-minute aim. In lay-04's sign-off the bench, coverage and mutants took
  23, 24 and 35 minutes from the start of the run, side by side, and the sources' checks alone took
  46 minutes at 150376b beside lay-04's layout (560 s on an idle machine at d2c96b6, with a smaller
  bench). `make ci` was not run by hand on release 1.5 or 1.6 before landing.

Release 1.1's known weaknesses, which later releases keep, are listed in the
[release notes](doc/release_notes.rst).

## Build and test

The project needs the machine's sign-off command `signoff` (only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts and its asap7 platform (`$FLOW_HOME`), Yosys, Verilator, Icarus
Verilog, OpenSTA, and KLayout's Python module (`$PYTHON_EXE`) for the picture. `make model` also needs
the Debian package `rumur`.

The test command is `make ci`. `.ci/run` installs make, python3, git and patch where missing, fails
when `signoff`, `yosys`, `openroad`, `verilator` or `iverilog` is missing, and calls `make ci`: the
sources' sign-off (lock, design, bench, coverage, mutants) beside the flow through placement with its
floorplan and scan check and `signoff run --early`. CI times are listed with the
[runs](runs/README.rst).

```
make ci          # the test command
make final       # synthesis to GDS: route, hold and slew ECO, threshold-voltage swap, setup step, finishing
make signoff     # make final, then signoff run --record and every own check below
make rf-clocks clock-report scan-shift power-ratio xcheck   # own checks
make handoff model-check margins picture   # views, model check, doc/margins.rst, the picture
make place       # synthesis, floorplan and placement under build/padl
make bench-src   # the design's bench: tb/ with tests/cases/padl_tb.patch, under build/bench
make model       # the Murphi models of the data link
```

A release is built by `make signoff NUM_CORES=10 RUN=<run>` in a fresh clone with an empty build
folder, then `signoff run signoff/padl.toml --release`. Runs repeat exactly only at the same thread
count. The hand-off views (GDS, LEF, Liberty at the slow and fast corner, netlist, SPEF per corner,
SDC per mode) are built from the final database and not committed; the integration manual says how
the controller top uses them.

Releases 1.1 and 1.2 are rebuilt at their own commits: release 1.1 by `make signoff RUN=rel-05` at
2c487da, release 1.2 by `make signoff RUN=rel-10` at 34f0761 (2 h 45 min on ten threads), each followed
by `signoff run` of its configuration with `--release`. Release 1.3's ECO (`eco/`,
`flow/scripts/eco_fix.tcl`, `eco_rf_gates.tcl`, `eco_route_changed.tcl`, `scripts/eco_patch.py`,
`signoff/padl_eco*.toml`) is outside the build and runs at adc871b.
