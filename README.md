# Riversdale-PADL

Riversdale-PADL is the UniPro PHY adapter and data link layer of a UFS device controller. It joins a
two-lane source-synchronous PHY interface at 23.32 Gbps per lane to two 64-bit network-layer streams,
checks and returns frames with CRC-16, sequence numbers, acknowledgements, credits and replay, and runs
the power-mode and hibernate handshakes behind an AXI4-Lite register port. It is one flat block, `padl`,
on ASAP7 at a 1.0 GHz core clock, with twelve `fakeregfile_128x64` macros for the replay and receive
buffers.

![routed block by unit](runs/eco-06-units.png)

Release 1.4's routed block (run eco-06), each cell coloured by the unit it serves or else by the unit
of most of its neighbours; the register files are hatched and the pin groups labelled. The lanes sit on
the west edge by their pins, the receive link and its buffer column in the middle, and the transmit link
with the replay columns to the east by the network-layer streams.

Documents: the [specification](doc/spec.rst), the [interface](doc/interface.rst), the
[integration manual](doc/integration.rst), the per-lane [margins](doc/margins.rst), the
[design review](doc/design_review.rst), the [release notes](doc/release_notes.rst) (each release's
changes, known weaknesses and moved figures) and the [runs](runs/README.rst) with their records.

## Status

**Release 1.4 is signed off.** `signoff run signoff/padl.toml --release` in a fresh clone of commit
**ad6baf2** on the build of run eco-06 ended **SIGNOFF PASS padl: 29 passed** (run
[rel-11](runs/rel-11.rst)), with the locked limits compared and every recorded figure within 2%.
Its layout has not yet been rebuilt from an empty build folder (open items).

Release 1.4 is a new layout from `rtl/`, which holds release 1.2's register-file port gates, release
1.3's fixes (FR-1 to FR-4) and the mends of seven faults found by driving release 1.3's RTL at its ports
(PF-1 to PF-7 in the [design review](doc/design_review.rst)). The bench's own runs are in
`tests/cases/padl_tb.patch` on a copy of the locked bench; on release 1.3's RTL exactly the seven runs
with the new tests fail, and on release 1.4's RTL all twelve pass.

The layout is run [eco-06](runs/eco-06.rst): lay-02's routed block (`make final NUM_CORES=6` in a fresh
worktree of 6d5b848, whose flow inputs through routing equal those of 31d39f2) taken through the hold and
slew ECO, the threshold-voltage swap, the transmit window step and finishing at 31d39f2. The slew ECO
splits the two fanout-100 nets on which lay-02 broke the slew limit at FF (331 ps against 320) and one
more net near it; the worst slew is now 298.1 ps at SS. Its `signoff run --record` passed 26 checks and
failed electrical only on the two pending rows that no longer had a miss under them. Every own check
passed on it. The release run [rel-11](runs/rel-11.rst) began as a rebuild of the whole layout in a
fresh clone with an empty build folder. It matched lay-02 stage by stage (the same synthesised netlist,
placement and tree files, the same global-route result and the same router markers in the passes read)
until the kernel ended its detailed route for lack of memory beside eco-06's sign-off. It was not
repeated, so release 1.4 has no full rebuild from an empty build folder yet.

**Release 1.2 is signed off** (run [rel-10](runs/rel-10.rst), commit 34f0761, SIGNOFF PASS with
`--record` and with `--release`). It is a power recovery ECO on release 1.1's final database.
**Release 1.1** (commit 2c487da, run [rel-05](runs/rel-05.rst)) is signed off. Release 1.3, an ECO on
release 1.2, was never signed off and is not delivered.

## Targets and results

Release 1.1 figures are rel-05's, release 1.2 figures rel-10's, and release 1.4 figures eco-06's
(sign-off with `--record` and the own checks, commit 31d39f2). The register files have a typical view
only, and the kit's model charges every clock edge, so every power figure that holds them is an
estimate.

| target | limit | release 1.1 (rel-05) | release 1.2 (rel-10) | release 1.4 (eco-06) |
|---|---|---|---|---|
| sign-off power at the workload, TT | at most 60 mW | 105.2 mW | 46.1 mW (register files' estimate 25.9) | 46.6 mW (register files' estimate 25.9) |
| standard-cell leakage at SS, idle and workload | 30% below release 1.1 | 1.395, 1.128 mW | 0.898, 0.721 mW (35.6%, 36.1% lower) | 0.923, 0.735 mW (33.8%, 34.8% lower) |
| leakage by group at SS, idle: sequential, combinational, clock | reported | 0.302, 0.379, 0.714 mW | 0.052, 0.125, 0.721 mW | 0.054, 0.130, 0.740 mW |
| idle standard-cell power at SS, ratio to full load | below release 1.1's, ratio at most 15% | 2.145 mW, 11.7% | 1.623 mW, 9.5% | 1.645 mW, 9.4% |
| full-load standard-cell power at SS | reported | 18.34 mW | 17.03 mW | 17.42 mW |
| worst setup, every mode and corner | positive, no lower than release 1.1's | +11.0 ps (lane 1 transmit, SS) | +12.1 ps (lane 1 transmit, SS) | +11.4 ps (input `net_tx_sof`, SS) |
| worst hold, every mode and corner | positive, no lower than release 1.1's | +2.51 ps (lane 0 transmit, SS) | +5.34 ps (scan input, FF) | +6.26 ps (transmit link register, FF) |
| transmit window margins at SS, hold / setup | data within 60 ps of the forwarded clock | lane 0 2.5 / 16.2, lane 1 9.9 / 11.0 ps | lane 0 7.4 / 14.0, lane 1 9.9 / 12.1 ps | lane 0 7.5 / 13.2, lane 1 9.2 / 12.5 ps |
| throughput, payload rate, replay latency | 1.0 word per cycle, line capacity, 9 cycles | 1.000, 0.618, 7 | 1.000, 0.618, 7 | 1.000, 0.618, 7 |
| testbench, gate-level runs | all pass | pass, 24 of 24 | pass (19 of 19 items), 24 of 24 | pass (19 of 19 items), 24 of 24 |
| coverage, lines and branches | 90% | 99.2%, 98.5% | 99.2%, 98.5% | 99.4%, 98.7% |
| mutants, all and control | 85%, 70% | 100%, 100% with the extra benches; 93.3%, 95.0% by the design's own bench (release bars) | the same | 100%, 100%; 93.3%, 90.0% by the design's own bench |
| size, outline | about 50,000 cells; 21,700 um2 | 55,082 cells; 21,646 um2 | 55,105 cells; 21,646 um2 | 55,943 cells; 21,646 um2 |
| core_clk insertion, skew | 350 ps, 80 ps | 320.5, 68.5 ps | 317.9, 63.7 ps | 334.0, 53.8 ps |
| lane clocks and aclk insertion, skew | 350 ps, 80 ps | at most 295.0 ps, 27.4 ps | at most 294.9 ps, 27.6 ps | at most 312.2 ps, 34.0 ps |
| clock-pin slew at TT | 60 ps | 52.4 ps | 52.3 ps | 59.6 ps |
| worst data slew, every corner | 320 ps | not recorded | not recorded | 298.1 ps (SS) |
| SLVT share | at most 28% | 8.3% | 4.0% | 4.0% |
| static IR drop | at most 3% | 2.16% | 1.14% | 1.08% |
| DRC, LVS, routing | clean | clean | clean | clean |
| register-file port clocks against accesses | edges only with an access | (no gates) | pass, RTL and final netlist | pass, RTL and final netlist |
| scan shift, four-state after reset | no mismatch, no unknown | pass | pass (8 chains, 12,247 flops) | pass (8 chains, 12,267 flops) |
| equivalence with the synthesised RTL | proved | pass | pass (6 of 6 items, every register) | pass (6 of 6 items) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed; --release PASS, 30 passed | --record: 26 passed, electrical failed on two stale pending rows; --release PASS, 29 passed (rel-11) |

## Open items

- **Release 1.4 has no rebuild from an empty build folder.** Its layout is lay-02's route (a fresh
  worktree of 6d5b848) carried on at 31d39f2; rel-11's rebuild matched it stage by stage until memory
  exhaustion ended its detailed route. `make signoff NUM_CORES=6` in a fresh clone would close this in
  about four hours, alone on the machine.
- **Thin margins.** The clock-pin slew at TT is 59.6 ps against 60 (a receive buffer register), hold
  +6.26 ps at FF, setup +11.4 ps at SS, and the core_clk insertion 334.0 ps against 350.
- **The slew ECO's cut-down route needs rounds**: six in eco-06, each from the third adding one
  neighbour over an M3 corner-spacing marker against a held wire (the router applies no corner spacing
  to the held wiring). `ECO_ROUNDS` allows eight; a longer chain would stop the flow.
- A failed power-mode handshake takes the link down also when both ends are in one mode, so frames not
  yet acknowledged are lost then too (PF-3). PF-3's test emulates the far end in the bench's PHY model,
  and the sos_eob test fails on release 1.3's RTL at one gearbox offset only.
- FR-2's test covers an INIT_REQ during the preamble only; the waits for lane-buffer room and behind an
  SOS are not reached from the ports. FR-5's test never brought two rewinds before one RSS in the bench,
  so the shared RSS itself is not exercised.
- **Clock cells keep their flavour.** Swapping them cut leakage by 48% in a trial but moved the port
  budgets' reference register and cost an input-port path 5 ps, so 0.740 of the 0.923 mW idle leakage
  stays in the clock trees.
- The transmit window step takes seven cells to another threshold, six of them lower, against the
  swap's direction, to widen lane 0's hold and lane 1's setup.
- Release 1.3 (not delivered) missed its hold goal and one slew in fix-03, and has no release run;
  its scripts stay in the tree at adc871b.
- CI (`make ci`) took 3,043 s at 238edf6 beside lay-02's sign-off and 3,406 s at ad6baf2 beside
  rel-11's; on a loaded machine it misses the 20 minutes asked (560 s on an idle machine at d2c96b6).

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
make final       # synthesis to GDS: route, hold and slew ECO, threshold-voltage swap, finishing
make signoff     # make final, then signoff run --record and every own check below
make rf-clocks clock-report scan-shift power-ratio xcheck   # own checks
make handoff model-check margins picture   # views, model check, doc/margins.rst, the picture
make place       # synthesis, floorplan and placement under build/padl
make bench-src   # the design's bench: tb/ with tests/cases/padl_tb.patch, under build/bench
make model       # the Murphi models of the data link
```

A release is built by `make signoff NUM_CORES=6 RUN=<run>` in a fresh clone with an empty build
folder, then `signoff run signoff/padl.toml --release`. Runs repeat exactly only at the same thread
count. The hand-off views (GDS, LEF, Liberty at the slow and fast corner, netlist, SPEF per corner,
SDC per mode) are built from the final database and not committed; the integration manual says how
the controller top uses them.

Releases 1.1 and 1.2 are rebuilt at their own commits: release 1.1 by `make signoff RUN=rel-05` at
2c487da, release 1.2 by `make signoff RUN=rel-10` at 34f0761 (2 h 45 min on ten threads), each followed
by `signoff run` of its configuration with `--release`. Release 1.3's ECO (`eco/`,
`flow/scripts/eco_fix.tcl`, `eco_rf_gates.tcl`, `eco_route_changed.tcl`, `scripts/eco_patch.py`,
`signoff/padl_eco*.toml`) is outside the build and runs at adc871b.
