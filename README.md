# Riversdale-PADL

Riversdale-PADL is the UniPro PHY adapter and data link layer of a UFS device controller. It joins a
two-lane source-synchronous PHY interface at 23.32 Gbps per lane to two 64-bit network-layer streams,
checks and returns frames with CRC-16, sequence numbers, acknowledgements, credits and replay, and runs
the power-mode and hibernate handshakes behind an AXI4-Lite register port. It is one flat block, `padl`,
on ASAP7 at a 1.0 GHz core clock, with twelve `fakeregfile_128x64` macros for the replay and receive
buffers.

![routed block by unit](runs/rel-10-units.png)

Release 1.2's routed block (run rel-10), each cell coloured by the unit it serves or else by the unit
of most of its neighbours; the register files are hatched and the pin groups labelled. The lanes sit on
the west edge by their pins, the receive link and its buffer column in the middle, and the transmit link
with the replay columns to the east by the network-layer streams.

Documents: the [specification](doc/spec.rst), the [interface](doc/interface.rst), the
[integration manual](doc/integration.rst), the per-lane [margins](doc/margins.rst), the
[design review](doc/design_review.rst), the [release notes](doc/release_notes.rst) (each release's
changes, known weaknesses and moved figures) and the [runs](runs/README.rst) with their records.

## Status

**Release 1.4 is in work and not signed off.** It is a new layout from `rtl/`, which now holds release
1.2's register-file port gates, release 1.3's fixes (FR-1 to FR-4) and the mends of seven faults found
by driving release 1.3's RTL at its ports (PF-1 to PF-7 in the [design review](doc/design_review.rst)).
The bench's own runs are in `tests/cases/padl_tb.patch` on a copy of the locked bench; on release 1.3's
RTL exactly the seven runs with the new tests fail, and on release 1.4's RTL all twelve pass. Run
[lay-02](runs/lay-02.rst) (`make final` at 6d5b848, sign-off at f1f3135's parent 238edf6) ended
**SIGNOFF FAIL, 26 passed**: slack, clocks, power, IR, DRC, LVS, equiv, gatesim, bench, coverage and
mutants passed, and 37 pins on two fanout-100 nets broke the slew limit at FF (331 ps against 320),
listed in `signoff/pending`. The own checks other than rf-clocks were not read. No figure in the table
below is release 1.4's. Release 1.3, an ECO on release 1.2, was never signed off; its scripts, patches
and configuration stay in the tree outside the build and run at commit adc871b.

**Release 1.2 is signed off.** It is a power recovery ECO on release 1.1's final database: a clock
gate at each of the 24 register-file ports, placed by each macro's clock pin, and a threshold-voltage
swap that moves 16,886 cells to a higher threshold and four transmit-path cells to a lower one, with no
cell moved (`eco/`, `flow/scripts/eco_*.tcl`, configuration `signoff/padl_eco.toml`).
`make signoff RUN=rel-10` from a fresh clone of commit **34f0761** with an empty build folder (run
[rel-10](runs/rel-10.rst), 2 h 45 min on ten threads) rebuilt release 1.1's layout with its SHA-256,
ran the ECO and ended **SIGNOFF PASS padl-eco: 28 passed** in its own `signoff run --record`, with every
own check passing on the ECO's database. `signoff run signoff/padl_eco.toml --release` on that build
ended **SIGNOFF PASS padl-eco: 30 passed** (lock and record judged), from a clone of e60fa76, which adds
the run's recorded figures and picture to 34f0761's code. Release 1.2 is signed off.

rel-09 (63404ce) had built the same layout and ended SIGNOFF OPEN: sign-off's equivalence check left 12
CRC registers undecided at its conflict limit, because the resynthesis of the patched RTL had grouped
their XOR trees otherwise than release 1.1's netlist. From 34f0761 `make eco-synth` hands ABC the
patched design's logic in release 1.1's order (`scripts/abc_order.py`), so the unchanged logic maps as
before and equiv proves every register (rel-10's record).

**Release 1.1** (commit 2c487da, run [rel-05](runs/rel-05.rst)) is signed off: `make signoff RUN=rel-05`
from a clean checkout ended SIGNOFF PASS (28 passed) in its own `signoff run --record`, and
`signoff run signoff/padl.toml --release` passed (29). Commit db4b1af is the same block with a stronger
bench (run [rel-06](runs/rel-06.rst), the same verdicts and the same SHA-256).

## Targets and results

Release 1.1 figures are rel-05's; release 1.2 figures are rel-10's at 34f0761 (equal to rel-09's but for
equivalence and the verdict). The register files have a
typical view only, and the kit's model charges every clock edge, so every power figure that holds them
is an estimate.

| target | limit | release 1.1 (rel-05) | release 1.2 (rel-10) |
|---|---|---|---|
| sign-off power at the workload, TT | at most 60 mW | 105.2 mW | 46.1 mW (register files' estimate 25.9) |
| standard-cell leakage at SS, idle and workload | 30% below release 1.1 | 1.395, 1.128 mW | 0.898, 0.721 mW (35.6%, 36.1% lower) |
| leakage by group at SS, idle: sequential, combinational, clock | reported | 0.302, 0.379, 0.714 mW | 0.052, 0.125, 0.721 mW |
| idle standard-cell power at SS, ratio to full load | below release 1.1's, ratio at most 15% | 2.145 mW, 11.7% | 1.623 mW, 9.5% |
| full-load standard-cell power at SS | reported | 18.34 mW | 17.03 mW |
| worst setup, every mode and corner | positive, no lower than release 1.1's | +11.0 ps (lane 1 transmit, SS) | +12.1 ps (lane 1 transmit, SS) |
| worst hold, every mode and corner | positive, no lower than release 1.1's | +2.51 ps (lane 0 transmit, SS) | +5.34 ps (scan input, FF) |
| transmit window margins at SS, hold / setup | data within 60 ps of the forwarded clock | lane 0 2.5 / 16.2, lane 1 9.9 / 11.0 ps | lane 0 7.4 / 14.0, lane 1 9.9 / 12.1 ps |
| throughput, payload rate, replay latency | 1.0 word per cycle, line capacity, 9 cycles | 1.000, 0.618, 7 | 1.000, 0.618, 7 |
| testbench, gate-level runs | all pass | pass, 24 of 24 | pass (19 of 19 items), 24 of 24 |
| coverage, lines and branches | 90% | 99.2%, 98.5% | 99.2%, 98.5% |
| mutants, all and control | 85%, 70% | 100%, 100% with the extra benches; 93.3%, 95.0% by the design's own bench (release bars) | the same |
| size, outline | about 50,000 cells; 21,700 um2 | 55,082 cells; 21,646 um2 | 55,105 cells; 21,646 um2 |
| core_clk insertion, skew | 350 ps, 80 ps | 320.5, 68.5 ps | 317.9, 63.7 ps |
| lane clocks and aclk insertion, skew | 350 ps, 80 ps | at most 295.0 ps, 27.4 ps | at most 294.9 ps, 27.6 ps |
| clock-pin slew at TT | 60 ps | 52.4 ps | 52.3 ps |
| SLVT share | at most 28% | 8.3% | 4.0% |
| static IR drop | at most 3% | 2.16% | 1.14% |
| DRC, LVS, routing | clean | clean | clean |
| register-file port clocks against accesses | edges only with an access | (no gates) | pass, RTL and final netlist |
| scan shift, four-state after reset | no mismatch, no unknown | pass | pass (8 chains, 12,247 flops) |
| equivalence with the synthesised RTL | proved | pass | pass (6 of 6 items, every register) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed; --release PASS, 30 passed |

## Open items

- **Release 1.4 breaks the slew limit at FF** on 37 pins (lay-02); the two nets need splitting by an
  ECO on the routed block, and the release run has not been made. CI at 238edf6 passed in 3,043 s
  beside sign-off, over the 20 minutes asked.
- **Release 1.3 (not delivered) missed its hold goal and one slew** in fix-03: +4.43 ps at FF against release 1.2's
  +5.34, on a scan input of the receive buffer far from the edits whose capture clock arrives 4.8 ps
  later than in rel-10 (likely coupling of changed nets routed beside clock wires whose spacing rule is
  lifted for the route, not confirmed), and 352 ps at one new gate's input behind a load-isolation
  buffer. fix-02 had also missed setup (+8.93 ps) and 128 slews, which the slew guard on tapped nets
  mended. Not tried: a hold ECO on the routed database, and a better-placed isolation buffer.
- **Release 1.3 has no release run.** `make signoff` from a clean checkout builds release 1.1, release
  1.2 and release 1.3 in turn and ends in release 1.3's sign-off; it has not been run.
- FR-2's test covers an INIT_REQ during the preamble only; the waits for lane-buffer room and behind an
  SOS are not reached from the ports. FR-5's test never brought two rewinds before one RSS in the bench,
  so the shared RSS itself is not exercised.
- The changed-mode resynthesis maps release 1.1's ABC input again and keeps only the cones that still
  match, so the changed cones are mapped alone and without timing context (48,700 synthesised cells
  against 48,516).
- **Release 1.2's stage 1 reroutes every signal net**, inside release 1.1's global-route guides (16,394
  nets' wires differ). Probe [drt-04](runs/drt-04.rst) found the cause of the markers that stopped every
  route keeping the wires: the router reads the clock tree's tapered non-default-rule wires back at
  double spacing. Release 1.3's route lifts the rule for the route and puts those wires back; release
  1.2 stays as built.
- **Clock cells keep their flavour.** Swapping them cut leakage by 48% in a trial but moved the port
  budgets' reference register and cost an input-port path 5 ps, so 0.721 of the 0.898 mW idle leakage
  stays in the clock trees.
- The transmit window step takes four cells to a lower threshold (`clkdelay_tx_fwd0_1` LVT to SLVT and
  `_54233_` RVT to SLVT on lane 0, `_48980_` and `_48975_` RVT to LVT on lane 1) to widen lane 0's hold
  from 2.50 to 7.44 ps and lane 1's setup from 10.21 to 12.10 ps, against the swap's direction.
- The swap lets an endpoint read 0.05 ps below its guard, because one batch went back whole over a
  0.01 ps shortfall whose cause is not found.
- CI (`make ci`) took 560 s at d2c96b6 on an idle machine and 599 s at 34f0761 at nice 19 beside a
  release run's placement and routing, but 1,694 s at 63404ce beside a detailed route: on a loaded
  machine it can miss the 20 minutes asked.

Release 1.1's known weaknesses, which release 1.2 keeps, are listed in the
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
