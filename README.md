# Riversdale-PADL

Riversdale-PADL is the UniPro PHY adapter and data link layer of a UFS device controller. It joins a
two-lane source-synchronous PHY interface at 23.32 Gbps per lane to two 64-bit network-layer streams,
checks and returns frames with CRC-16, sequence numbers, acknowledgements, credits and replay, and runs
the power-mode and hibernate handshakes behind an AXI4-Lite register port. It is one flat block, `padl`,
on ASAP7 at a 1.0 GHz core clock, with twelve `fakeregfile_128x64` macros for the replay and receive
buffers.

![routed block by unit](runs/rel-05-units.png)

Release 1.1's routed block (run rel-05, drawn again byte for byte by rel-06), with each cell coloured by
the unit it serves or else by the unit of most of its neighbours. The register files are hatched and the
pin groups labelled. The lanes sit on the west edge by their pins, the receive link and its buffer
column in the middle, and the transmit link with the replay columns to the east by the network-layer
streams.

Documents: the [specification](doc/spec.rst), the [interface](doc/interface.rst) (ports and registers),
the [integration manual](doc/integration.rst), the per-lane [margins](doc/margins.rst) of rel-06 (equal
to rel-05's), the [design review](doc/design_review.rst), the [release notes](doc/release_notes.rst)
(each release's changes, runs and moved figures) and the [runs](runs/README.rst).

## Status

The block is **signed off, release 1.1** (commit 2c487da, run [rel-05](runs/rel-05.rst)). `make signoff
RUN=rel-05` from a clean checkout with an empty build folder ended **SIGNOFF PASS padl: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record** in its own `signoff run --record`, with
every own check passing. `signoff run signoff/padl.toml --release` at 2c487da on that build ended
**SIGNOFF PASS padl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults**. The one
row in signoff/pending belongs to release 1.2's configuration (below).

Commit db4b1af is release 1.1's block with a stronger bench (`burst_end` and `relock` in the design's
own bench). Run [rel-06](runs/rel-06.rst) signed it off from a fresh clone (28 passed, and 29 in the
release run) with databases and netlists of the same SHA-256 as rel-05's.

### Release 1.2: in progress, not signed off

Release 1.2 is a power recovery ECO on release 1.1's final database: a clock gate at each of the 24
register-file ports (`eco/rf_clock_gates.patch`, placed and routed by `flow/scripts/eco_rf_gates.tcl`)
and a threshold-voltage swap of 15,320 data cells and flops (`flow/scripts/eco_vt_swap.tcl`), with its
own sign-off configuration `signoff/padl_eco.toml`. A development run on a copy of rel-06's build
([pwr-01](runs/pwr-01.rst), commit 0600b8a) met every power target and kept every timing
margin, but ended SIGNOFF FAIL: the gates' routing left 8 corner-spacing markers and 2 shorts (routing,
DRC and LVS fail), and equiv stands open as a tool row.

The release run [rel-07](runs/rel-07.rst) (`make signoff` from a fresh clone of ba5dd6d) rebuilt
release 1.1's layout with the same SHA-256 as a second rebuild and a picture byte for byte equal to
rel-05's, then stopped in the gates' routing, which now runs the router on the whole block: the router
marked about 1,100 spacing faults at cell pins and stopped on a pin without an access point. Making
every access point anew (commit a09631a) left the same markers. A full reroute of the block after the
edit (`ECO_RF_ROUTE=fresh`, now the default) routed clean in seven passes on a development rebuild,
and its sign-off (not recorded) passed routing, DRC and LVS but ended SIGNOFF FAIL on the hold goal
(+2.12 ps on lane 0's transmit window against release 1.1's +2.51) and two slews 4.7 ps over 0.32 ns,
with equiv open on its tool row. Release 1.2 is not made, and no `make signoff` of it has passed.

| figure, run pwr-01 (development, not signed off) | release 1.1 | target | pwr-01 |
|---|---|---|---|
| sign-off power at the workload, TT | 105.2 mW | at most 60 mW | 46.2 mW |
| standard-cell leakage at SS, idle and workload windows | 1.395, 1.128 mW | 30% lower | 0.929, 0.756 mW (33.4%, 33.0% lower) |
| idle standard-cell power at SS, ratio to full load | 2.145 mW, 11.7% | lower, at most 15% | 1.651 mW, 9.6% |
| worst setup, worst hold | +11.0 ps, +2.51 ps | no lower | +11.0 ps, +2.51 ps |
| static IR drop | 2.16% | at most 3% | 1.14% |

The register-file figures rest on a typical-only model that charges every clock edge, so they are
estimates.

## Targets and results

Every figure comes from rel-05 (commit 2c487da), and rel-06 (commit db4b1af) gave each of them again.
The rows of the bench, gate-level runs, coverage and mutants are rel-06's.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, stream ports (`words_per_cycle`) | at least 1.0 word per cycle | 1.000 | rel-05 sign-off bench |
| sustained payload rate (`line_words_per_cycle`) | within the derived line capacity | 0.618 | rel-05 sign-off bench |
| replay latency (`replay_latency_cycles`) | at most 9 core cycles | 7 | rel-05 sign-off bench |
| testbench runs | all pass | 12 of 12; the extra benches (peer, unit checks) pass | rel-06 sign-off bench and coverage |
| gate-level runs | all pass | 24 of 24 on both netlists, `burst_end` and `relock` included | rel-06 sign-off gatesim |
| coverage | 90% of lines and branches | 99.2% lines, 98.5% branches, also by the design's own bench alone | rel-06 sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 100% and 100% with the extra benches; 93.3% and 95.0% by the design's own bench alone, which binds at a release | rel-06 sign-off mutants and release run |
| size | about 50,000 cells (ceiling 100,000) | 48,492 at synthesis (`DESKEW_DEPTH` = 4); 55,082 cells and 8,749 um2 routed, 3,371 um2 of macros | rel-05 |
| outline | at most 21,700 um2, 54% starting utilization, 1.8:1 | 109.674 x 197.37 um (21,646 um2), 54.0% starting, 58.4% routed | rel-05 |
| setup, every mode and corner | positive | +11.0 ps (func, SS, lane 1 transmit window); +27.0 ps on register paths | sign-off slack, rel-05 |
| hold, every mode and corner | positive | +2.51 ps (func, SS, lane 0 transmit window); +3.12 ps on register paths at FF in func and shift | sign-off slack, rel-05 |
| transmit window per lane | data within 60 ps of the forwarded clock | margins 2.5 to 16.2 ps at SS, 19.4 to 26.4 ps at FF | own transmit skew, rel-05 |
| slew, capacitance, fanout | Liberty and SDC limits | pass | sign-off electrical, rel-05 |
| clock-pin slew | 60 ps at TT | 52.4 ps | sign-off clocks, rel-05 |
| DRC, LVS | clean | clean | sign-off, rel-05 |
| core_clk insertion, skew | 350 ps, 80 ps | 320.5 ps, 68.5 ps | own clock report, rel-05 |
| lane clock insertion, skew | 350 ps, 80 ps | 170.5 to 180.1 ps, 22.5 to 27.4 ps | own clock report, rel-05 |
| aclk insertion, skew | 350 ps, 80 ps | 295.0 ps, 5.7 ps | own clock report, rel-05 |
| receive capture skew per lane | 80 ps | 7.0 and 4.8 ps | own clock report, rel-05 |
| SLVT share | at most 28% of cells | 8.3% | own clock report, rel-05 |
| static IR drop | at most 3% per rail | 2.12% VDD, 2.16% VSS | sign-off ir, rel-05 |
| power at the workload | reported | 105.2 mW at TT, of which 84.2 mW in the register files' typical-only Liberty | sign-off power, rel-05 |
| idle standard-cell power | at most 15% of full load | 11.7% (2.15 of 18.34 mW at SS) | own power script, rel-05 with extracted parasitics |
| scan shift, every chain | no mismatch | 8 chains, 12,247 flops, no mismatch | own scan shift, rel-05 final netlist |
| no unknown control output after reset | none | none in 2,000 cycles, RTL and synthesized netlist | own four-state check, rel-05 |
| sign-off (`signoff run signoff/padl.toml`) | SIGNOFF PASS | SIGNOFF PASS, 28 passed with `--record` and 29 with the release bars; the same in rel-06 | rel-05 at 2c487da, rel-06 at db4b1af |

The clock report reads the routed block. The register files have a typical view only, so every timing
and power figure through them is an estimate. The IR-drop feed points assume chip M8 straps every
49.2 um per rail, a requirement on the chip's grid that the specification and the integration manual
state.

## Open items

Release 1.2 (run pwr-01) leaves these open:

- The gates' routing does not close. pwr-01's rounds on the hold ECO's cut-down copy left
  corner-spacing markers against held wires (20, 8 and 9 in rounds two to four). The router on the
  whole block, with release 1.1's guides read back, stopped in rel-07 with DRT-1231 on an untouched
  flop's pin and about 1,100 M1 and M2 spacing markers at cell pins after its first pass; making every
  access point anew left the same markers, whose cause is not found. The full reroute closes the
  routing but changes every signal wire of release 1.1, where the ECO asks for the changed nets alone,
  and takes lane 0's transmit hold from +2.51 to +2.12 ps (goal failed) and two slews over their limit
  ([rel-07](runs/rel-07.rst)).
- `signoff/pending` holds one tool row: sign-off's equiv leaves 12 CRC registers of `u_rx_core.u_link`
  undecided at its fixed limit of 50,000 conflicts, because the resynthesised netlist maps their XOR
  trees differently from the released one. `scripts/equiv_rest.sh` proves the leftover miter with a
  million conflicts, and sign-off's rtl check passes against the patched RTL.
- The swap leaves clock cells in their flavour: swapping 714 of them cut leakage by 48% in a trial, but
  moved the port budgets' reference register and cost an input-port path 5 ps in sign-off.
- Lane 0's transmit hold margin (2.5 ps at SS) is not widened.

Release 1.1 keeps these weaknesses:

- Hold margins are thin. The hold ECO mends to 3 ps at FF, and lane 0's transmit window holds by +2.51 ps
  at SS because its forwarded-clock chain is chosen before routing, which moved the lane's data by
  about 10 ps. The top must check these paths in its flat timing.
- core_clk skew has 11.5 ps left, because routing adds about 18 ps to the tree's estimate. The first
  suspect is the always-on branch's long trunk net, balanced on the M5 wire estimate but read at 42 ps
  of wire delay at FF routed (rel-03).
- The same net makes the lock synchronizer's scan inputs miss hold before the ECO. The global-route
  repair leaves them above its 8 ps margin with its estimate of that net, so the release relies on the
  hold ECO's routed timing.
- The hold ECO's merge check skips router markers with a single net as source, because the checker
  reports such markers on untouched wires of a block read afresh. Sign-off's DRC judges those shapes.
  The cause inside the checker is not found.
- Mutants 25, 28 and 99 are caught only by the unit-check extra bench, which does not count at a
  release. Each holds a clock-gate or register-file enable high in idle, which no port shows, and
  sign-off's bench may not reach inside the design.
- The `burst_end` scenarios do not choose the word in which their frame ends, so word 1 is not reached
  with the fix. The release 1.0 RTL lost frames ending in words 0 and 1 (burst-end-01).
- Detailed routing's first pass starts from about 14,000 markers spread over the core (drt-02). They
  follow the density of cell pins with no hot spot, so no pin-access or layer setting was tried.
- The Liberty models carry only the late clock-to-output and the late edge of the forwarded clocks, so
  hold from the outputs reads optimistic in them. The integration manual lists what they leave out.
- Extra IR feed points made the solver's VSS drop worse (ir-01), so sign-off keeps 40 points per rail.
  The cause is not found.

## Build and test

The project needs the machine's sign-off command `signoff`, OpenROAD with OpenROAD-flow-scripts and its
asap7 platform (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, OpenSTA, and KLayout's Python module
(`$PYTHON_EXE`) for the picture. `make model` also needs the Debian package `rumur`. Only a run that
ends SIGNOFF PASS is signed off.

The test command is `make ci`. `.ci/run` installs make, python3, git and patch where missing, fails
when `signoff`, `yosys`, `openroad`, `verilator` or `iverilog` is missing, and calls `make ci`, which
runs three parts side by side: the sources' sign-off (lock, design, bench, coverage, mutants), the ECO
configuration's lock, design and bench on the patched sources, and the flow through placement with its
floorplan and scan check and `signoff run --early`. At commit 6351e09, from a fresh clone with an empty build folder and HOME,
`.ci/run` passed and `make ci` took 915 s. Earlier CI times are listed with the
[runs](runs/README.rst).

```
make ci          # the test command
make place       # synthesis, floorplan and placement under build/padl
make final       # through routing, the hold ECO and GDS (HOLD_ECO=0 leaves the ECO out)
make signoff     # release 1.1's layout, the power recovery ECO on it, the ECO's sign-off and own checks
make signoff-base    # release 1.1's sign-off and own checks on the base layout
make eco-src eco-synth eco-gates eco-swap eco-final   # the ECO's stages one by one
make rf-clocks   # register-file port clocks against accesses, patched RTL and ECO netlist
make clock-report scan-shift power-ratio xcheck   # the own checks one by one
make handoff model-check   # the views under build/padl/handoff, and the models against the block
make margins RUN=name      # doc/margins.rst from a run
make picture     # the layout by unit, build/padl/units.png
make eco         # the hold ECO on the routed block
make model       # the Murphi models of the data link
```

Release 1.1 is rebuilt by `make signoff RUN=rel-05` in a clean checkout of 2c487da with an empty build
folder, then `signoff run signoff/padl.toml --release` on that build. `make signoff` takes 2 h 06 min to
2 h 23 min on ten threads. db4b1af builds the same block with `RUN=rel-06`, and release 1.0 (963095e)
takes its layout from `make signoff RUN=rel-02` at 01fa259.

The hand-off views are built from the routed block and not committed: GDS, a LEF abstract with the M7
supply straps, Liberty at the slow and the fast corner, the final netlist, SPEF per corner and the SDC
of each mode. The integration manual says what the controller top must do with them.
