# Riversdale-PADL

Riversdale-PADL is the UniPro PHY adapter and data link layer of a UFS device controller. It joins a
two-lane source-synchronous PHY interface at 23.32 Gbps per lane to two 64-bit network-layer streams,
checks and returns frames with CRC-16, sequence numbers, acknowledgements, credits and replay, and runs
the power-mode and hibernate handshakes behind an AXI4-Lite register port. It is one flat block, `padl`,
on ASAP7 at a 1.0 GHz core clock, with twelve `fakeregfile_128x64` macros for the replay and receive
buffers.

![routed block by unit](runs/rel-05-units.png)

The routed block of the release run rel-05 (release 1.1), drawn by `make picture`; rel-06 drew the same
picture byte for byte: each cell is coloured by the unit
it serves (cells without a unit's name take the unit of most of their neighbours), with the twelve
register files as hatched boxes and the pin groups labelled at their edges. The lanes sit on the west
edge next to their pins, the receive link and its buffer column in the middle, and the transmit link
with the replay columns to the east, next to the network-layer streams.

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the integration manual in [doc/integration.rst](doc/integration.rst),
the per-lane margins of rel-06 (the same as rel-05's) in [doc/margins.rst](doc/margins.rst), the design review in [doc/design_review.rst](doc/design_review.rst)
and the runs in [runs/](runs/README.rst).

## Status

The block is **signed off, release 1.1** (commit 2c487da). `make signoff RUN=rel-05` from a clean
checkout of 2c487da with an empty build folder, on ten threads in 2 h 23 min, ended **SIGNOFF PASS padl: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record** in its own `signoff run --record`,
and every own check passed in the same run: clock report, transmit window, scan shift, idle power ratio,
four-state runs, hand-off views, model check, margins and picture ([runs/rel-05.rst](runs/rel-05.rst)).
`signoff run signoff/padl.toml --release` at 2c487da on that build, with the run's recorded figures,
ended **SIGNOFF PASS padl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults**. Nothing
is on the pending list.

The later commit db4b1af carries the same block with a stronger bench, and is signed off as well: `make
signoff RUN=rel-06` from a fresh clone of db4b1af with an empty build folder, on ten threads in 2 h 06 min,
ended **SIGNOFF PASS padl: 28 passed** in its own `--record` run with every own check passing, and
`signoff run signoff/padl.toml --release` at db4b1af on that build ended **SIGNOFF PASS padl: 29
passed** ([runs/rel-06.rst](runs/rel-06.rst)). Its synthesized netlist, placement, tree, routed and final
databases and final netlist have the same SHA-256 as rel-05's, and every figure of its report equals
rel-05's but the bench's simulation time. Commits after db4b1af change documents and records only.

Release 1.1 fixes review finding DR-30: the last stripe before an end of burst was lost at the receiver,
so a frame ending there came back only by a NAC and a replay in a later burst. Lock loss now reaches the
deskew unit only through a flag that block sync sets on a real loss of lock, so the EOB block ends the
burst in order behind every block written before it (commit 92bfc58, test case `burst_end`, which
failed all six scenarios on the release 1.0 RTL). The flow adds a balancing step for the gated core_clk
sub-trees (run cts-05) and runs the hold ECO in `make final` and `make signoff`; the ECO now times shift
mode through held clock gates (eco-04) and sizes its delay to each endpoint (rel-03, eco-05).

After release 1.1, commit ee0594c runs the `burst_end` and `relock` cases in the design's own bench
rather than in an extra bench, so that they count at a release and run on both netlists; up to release
1.1 the gate-level runs did not include them. Every gate-level run passed with them, on rel-05's
netlists (run tb-01) and in rel-06, and the design's own bench caught 93.3% and 95.0% of the mutants
(90.0% and 95.0% at release 1.1). The same case on the release 1.0 RTL fails all six scenarios
(burst-end-01).

Every figure below comes from rel-05 (commit 2c487da), and rel-06 (commit db4b1af) gave each of them
again; the rows of the bench, gate-level runs, coverage and mutants are rel-06's. The RTL was frozen at commit 83c6519; three
changes followed, each with its reason in its commit: the link-start mode search (DR-26, DR-29), the
lane-buffer reset that the gate-level runs failed on, and the burst-end fix (DR-30).

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, stream ports (`words_per_cycle`) | at least 1.0 word per cycle | 1.000 | rel-05 sign-off bench |
| sustained payload rate (`line_words_per_cycle`) | within the derived line capacity | 0.618 | rel-05 sign-off bench |
| replay latency (`replay_latency_cycles`) | at most 9 core cycles | 7 | rel-05 sign-off bench |
| testbench runs | all pass | 12 of 12, `burst_end` behind `deskew` and `relock` behind `resets`; the extra benches (peer, unit checks) pass | rel-06 sign-off bench and coverage runs |
| gate-level runs | all pass | 24 of 24, every run from seed1 to seed3 and all ones on both netlists, `burst_end` and `relock` included | rel-06 sign-off gatesim |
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
| core_clk insertion, skew | 350 ps, 80 ps | 320.5 ps, 68.5 ps | own clock report, rel-05 routed |
| lane clock insertion, skew | 350 ps, 80 ps | 170.5 to 180.1 ps, 22.5 to 27.4 ps | own clock report, rel-05 routed |
| aclk insertion, skew | 350 ps, 80 ps | 295.0 ps, 5.7 ps | own clock report, rel-05 routed |
| receive capture skew per lane | 80 ps | 7.0 and 4.8 ps | own clock report, rel-05 routed |
| SLVT share | at most 28% of cells | 8.3% | own clock report, rel-05 routed |
| static IR drop | at most 3% per rail | 2.12% VDD, 2.16% VSS | sign-off ir, rel-05 |
| power at the workload | reported | 105.2 mW at TT, of which 84.2 mW in the register files' typical-only Liberty | sign-off power, rel-05 |
| idle standard-cell power | at most 15% of full load | 11.7% (2.15 of 18.34 mW at SS) | own power script, rel-05 routed with extracted parasitics |
| scan shift, every chain | no mismatch | 8 chains, 12,247 flops, no mismatch | own scan shift, rel-05 final netlist |
| no unknown control output after reset | none | none in 2,000 cycles, RTL and synthesized netlist | own four-state check, rel-05 |
| sign-off (`signoff run signoff/padl.toml`) | SIGNOFF PASS | SIGNOFF PASS, 28 passed, in rel-05's own `--record` run; SIGNOFF PASS with the release bars, 29 passed; the same in rel-06 | rel-05 and the release run at 2c487da; rel-06 and the release run at db4b1af |

The register files have a typical view only, so every timing and power figure through them is an
estimate. The IR-drop feed points assume chip M8 straps every 49.2 um per rail, which the specification
and the integration manual state as a requirement on the chip's grid.

Figures that moved from release 1.0 (rel-02) and why:

- Synthesis, 48,434 to 48,492 cells: the lock-loss flag and the wider lock synchronizer of the DR-30 fix.
- Routed, 55,594 to 55,082 cells and 346,618 to 339,339 um of wire: 670 fewer hold buffers at the tree
  (2,972 against 3,642). The drop came with the balancing step (eob-01, the same RTL without it, had
  3,506) and was not traced further.
- Setup, +10.1 to +11.0 ps, and on register paths +22.5 to +27.0 ps: a new placement and tree; the worst
  path is still lane 1's transmit window.
- Hold, +0.74 ps at FF to +3.12 ps at FF: the hold ECO mends every endpoint below 3 ps in both modes.
  Without it rel-05 would have missed by 16.5 ps at the lock synchronizer's scan inputs (rel-03).
- Worst hold of all, now lane 0's transmit window at SS, +2.51 ps (transmit hold margin 2.5 ps, over 9 ps
  in rel-02): the forwarded-clock chains are chosen at the tree, where this margin read 12.4 ps, and
  routing moved lane 0's data about 10 ps earlier. eob-01, without the balancing step, read 2.7 ps.
- core_clk insertion and skew, 334.2 and 70.1 ps to 320.5 and 68.5 ps: the balancing step (45.5 ps of
  spread at the tree), plus 18 ps from routing.
- aclk, lane clocks and capture skew moved by a few ps with the new tree.
- Clock-pin slew at TT, 48.2 to 52.4 ps: a leaf of the receive buffer's address registers, which read
  under 52 ps at SS at global route and so was not split.
- Port skew of core_clk at SS, 29.7 to 16.3 ps: with the balanced tree.
- IR drop, 2.01% and 2.24% to 2.12% and 2.16%: a new placement under the same grid.
- Power, 105.6 to 105.2 mW: fewer cells and less wire.
- SLVT share, 8.8% to 8.3%, and scan flops, 12,241 to 12,247: the new netlist.
- Coverage, 99.0% and 98.3% to 99.2% and 98.5%, and mutants with the extra benches, to 100% of both draws:
  the `burst_end`, unit-check and `relock` cases. The design's own bench alone still gives 90.0% and
  95.0%, as in release 1.0.
- Idle power ratio, 11.6% to 11.7%: the new layout and netlist.

Detailed routing starts from 14,039 violations and is clean after seven passes (51 minutes). The first
pass's markers were read by rule, layer and region (run drt-02): they follow the density of cell pins
over the whole core, with no hot spot that global routing could relieve, so the count stays as understood.

## Known weaknesses

- Hold margins are thin by design of the flow: the ECO mends to 3 ps at FF, and the worst hold of all is
  lane 0's transmit window at SS (+2.51 ps). The forwarded-clock chains are chosen before routing, and
  routing moved that lane's data by about 10 ps. The top must check these paths in its flat timing.
- core_clk skew has 11.5 ps left to its 80 ps limit. Routing adds about 18 ps over the tree's estimate,
  the first suspect being the always-on branch's long trunk net, which the tree is balanced on with the
  M5 wire estimate while it reads 42 ps of wire delay at FF routed (rel-03). The same net makes the
  lock synchronizer's scan inputs miss hold before the ECO.
- The global-route stage's hold repair does not see those misses (it left them above its 8 ps margin with
  its estimate of that clock net), so the release depends on the hold ECO's routed timing for them.
- The hold ECO's merge check leaves out router markers with a single net as source, because the router's
  checker reports such markers on untouched routed wires when it reads a block afresh. Sign-off's DRC
  judges those shapes; the cause inside the checker was not found.
- Mutants 25, 28 and 99 are caught only by the unit-check extra bench, which counts for coverage and
  mutants but not at a release: each holds a clock-gate or register-file enable high in idle, which no
  run of the design's own bench shows at the ports, and sign-off's bench may not reach inside the
  design. From commit ee0594c the design's own bench catches mutant 27 (`relock` now runs in it) and
  gives 93.3% and 95.0% (runs tb-01 and rel-06); at release 1.1 it gave 90.0% and 95.0%.
- The `burst_end` scenarios do not choose the word of the stripe in which their frame ends: the
  idle-close scenarios end it in word 0, and the power-mode ones landed in words 3, 2 and 0 in rel-05
  (2, 3 and 0 behind the deskew case in tb-01 and rel-06). Word 1 is not reached with the fix; the release 1.0 RTL lost frames ending in
  words 0 and 1 (burst-end-01).
- Detailed routing's first pass starts from about 14,000 markers spread over the core (drt-02); no
  pin-access or layer setting was tried against it.
- The Liberty models carry only the late clock-to-output and the late edge of the forwarded clocks; the
  integration manual lists what they leave out.
- Adding IR feed points made the solver's VSS drop worse (run ir-01), so sign-off keeps 40 points per
  rail; the cause is not found.

## Release

Each release is a commit and the release run that built it; the checkout has no tags.

- Release 1.1 is commit 2c487da. `make signoff RUN=rel-05` from a clean checkout of 2c487da with an empty
  build folder gave SIGNOFF PASS in its own `--record` run with every own check passing, and `signoff run
  signoff/padl.toml --release` at 2c487da on that build gave SIGNOFF PASS (29 passed) with the release
  bars, the recorded figures of runs/signoff.csv included. Run
  rel-05, [runs/rel-05.rst](runs/rel-05.rst).
- Commit db4b1af is release 1.1's block with the stronger bench: the same RTL, constraints, flow and
  scripts, with `burst_end` and `relock` in the design's own bench. `make signoff RUN=rel-06` from a
  fresh clone of db4b1af with an empty build folder gave SIGNOFF PASS in its own `--record` run with
  every own check passing, and `signoff run signoff/padl.toml --release` at db4b1af on that build gave
  SIGNOFF PASS (29 passed). Its final database and netlist are release 1.1's byte for byte, so the views
  of release 1.1 stand. Run rel-06, [runs/rel-06.rst](runs/rel-06.rst).
- Release 1.0 is commit 963095e. Its layout is that of rel-02, `make signoff RUN=rel-02` from a clean
  checkout of 01fa259, and `signoff run signoff/padl.toml --release` at 963095e on that build gave
  SIGNOFF PASS with the release bars; the flow, RTL, scripts and Makefile are the same at both commits.
  Run rel-02, [runs/rel-02.rst](runs/rel-02.rst). Release 1.1 changes nothing in that commit.

The hand-off views (`make handoff`, checked by `make model-check`) are rebuilt from the routed block and
are not committed: GDS, LEF, Liberty at SS and FF, netlist, SPEF and the SDC of each mode, as the
integration manual describes.

## Tools

The project needs the machine's sign-off command `signoff`, OpenROAD with OpenROAD-flow-scripts and its
asap7 platform (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog and OpenSTA. `make model` also needs the
Debian package `rumur`.

## Use

```
make ci          # the test command: sign-off of lock, design, bench, coverage and mutants, and beside it
                 # the flow through placement with the floorplan and scan check and the early sign-off
make place       # synthesis, floorplan and placement under build/padl
make final       # through routing, the hold ECO and GDS (HOLD_ECO=0 leaves the ECO out)
make signoff     # the whole flow, signoff run signoff/padl.toml --record, the own checks, the hand-off
                 # views and their check, the margins document and the layout picture
make clock-report scan-shift power-ratio xcheck   # the own checks one by one
make handoff     # the views for the controller top, under build/padl/handoff
make model-check # the Liberty models against the block's own timing at its ports
make margins RUN=name   # doc/margins.rst from a run's sign-off timing and clock report
make picture     # the layout by unit, build/padl/units.png
make eco         # the hold ECO on the routed block
make model       # the Murphi models of the data link
```

`.ci/run` installs what it needs and calls `make ci`. The two halves of CI run side by side: the sources'
sign-off (lock, design, bench, coverage, mutants) and the flow through placement with its floorplan and
scan check and the early sign-off. At commit bf5e9dd, from a fresh clone with an empty build folder, an
empty HOME and only PATH, FLOW_HOME and PYTHON_EXE in the environment, on this machine with no other
run, `.ci/run` passed and `make ci` took 746 s (12.4 minutes); the sources' half ended with its mutant
check, 742 s after its start. Earlier figures were 880 s at d9a4f11, 1,386 s at eec7ed6 on a loaded machine
and 1,582 s with the two halves one after the other.

The views that `make handoff` writes (none is committed) are the GDS, a LEF abstract with the M7 supply
straps, Liberty models at the slow and the fast corner, the final netlist, SPEF for each corner and the
SDC of each mode. The integration manual, [doc/integration.rst](doc/integration.rst), says what the
controller top must do with them.
