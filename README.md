# Riversdale-PADL

Riversdale-PADL is the UniPro PHY adapter and data link layer of a UFS device controller. It joins a
two-lane source-synchronous PHY interface at 23.32 Gbps per lane to two 64-bit network-layer streams,
checks and returns frames with CRC-16, sequence numbers, acknowledgements, credits and replay, and runs
the power-mode and hibernate handshakes behind an AXI4-Lite register port. It is one flat block, `padl`,
on ASAP7 at a 1.0 GHz core clock, with twelve `fakeregfile_128x64` macros for the replay and receive
buffers.

![routed block by unit](runs/rel-02-units.png)

The routed block of the release run rel-02, drawn by `make picture`: each cell is coloured by the unit
it serves (cells without a unit's name take the unit of most of their neighbours), with the twelve
register files as hatched boxes and the pin groups labelled at their edges. The lanes sit on the west
edge next to their pins, the receive link and its buffer column in the middle, and the transmit link
with the replay columns to the east, next to the network-layer streams.

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the integration manual in [doc/integration.rst](doc/integration.rst),
the per-lane margins of rel-02 in [doc/margins.rst](doc/margins.rst), the design review in [doc/design_review.rst](doc/design_review.rst)
and the runs in [runs/](runs/README.rst).

## Status

Release 1.0 (commit 963095e) is **signed off**: `signoff run signoff/padl.toml --release`, run at
963095e on the build of the release run rel-02, ended **SIGNOFF PASS padl: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults** with the release bars.

Release 1.1 is open: it carries the fix of review finding DR-30 (the last stripe before an end of burst
was lost at the receiver; test case `burst_end`, commit 92bfc58), the testbench's new checks, a balancing
step for the core_clk tree, and the hold ECO as part of `make final` and `make signoff`. Its layout
and sign-off figures are not in yet; until they are, every layout figure below is release 1.0's.
The trial build of the fixed RTL with the released flow (run eob-01) routed clean but failed the own
clock report on core_clk skew (88.6 ps against 80), which the balancing step answers (run cts-05).
Nothing is on the pending list.

The release run rel-02 is `make signoff RUN=rel-02` from a clean checkout of commit 01fa259 with an empty
build folder ([runs/rel-02.rst](runs/rel-02.rst)). It routed with no violation after five detailed passes
in 1 h 56 min. Its `signoff run --record` passed every timing, layout, simulation and power item, and
ended SIGNOFF FAIL only because slack and clocks found nothing left under the two rows that rel-01 had
put on the pending list. Commit 963095e clears the list and takes the run's recorded figures.

The figures below come from rel-02 (layout at 01fa259) unless a row says otherwise. The RTL was frozen at
commit 83c6519. Two changes followed, each with its reason in its commit: the link-start mode search
(review findings DR-26 and DR-29) and the lane-buffer reset that the gate-level runs failed on.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput, stream ports (`words_per_cycle`) | at least 1.0 word per cycle | 1.000 | rel-02 sign-off bench |
| sustained payload rate (`line_words_per_cycle`) | within the derived line capacity | 0.618 | rel-02 sign-off bench |
| replay latency (`replay_latency_cycles`) | at most 9 core cycles | 7 | rel-02 sign-off bench |
| testbench runs | all pass | 12 of 12, and the two-block peer run | release run, 963095e |
| gate-level runs | all pass | 24 of 24, every test from seed1 to seed3 and all ones on both netlists | release run, 963095e |
| coverage | 90% of lines and branches | 99.0% lines, 98.3% branches | release run, 963095e |
| mutants | 85% of 30, 70% of 20 in control | 90.0%, 95.0% | release run, 963095e |
| size | about 50,000 cells (ceiling 100,000) | 48,434 at synthesis (`DESKEW_DEPTH` = 4); 55,594 cells and 8,784 um2 routed, 3,371 um2 of macros | rel-02 |
| outline | at most 21,700 um2, 54% starting utilization, 1.8:1 | 109.674 x 197.37 um (21,646 um2), 54.0% starting, 58.5% routed | rel-02 |
| setup, every mode and corner | positive | +10.1 ps (func, SS, lane 1 transmit window); +22.5 ps on register paths | sign-off slack, rel-02 |
| hold, every mode and corner | positive | +0.74 ps (FF, one scan shift endpoint; the next at +2.1 ps) | sign-off slack, rel-02 |
| transmit window per lane | data within 60 ps of the forwarded clock | margins 9.2 to 11.6 ps at SS, 18.3 to 27.6 ps at FF | own transmit skew and sign-off, rel-02 |
| slew, capacitance, fanout | Liberty and SDC limits | pass | sign-off electrical, rel-02 |
| clock-pin slew | 60 ps at TT | 48.2 ps | sign-off clocks, rel-02 |
| DRC, LVS | clean | clean | sign-off, rel-02 |
| core_clk insertion, skew | 350 ps, 80 ps | 334.2 ps, 70.1 ps | own clock report, rel-02 routed |
| lane clock insertion, skew | 350 ps, 80 ps | 178 to 184 ps, 16 to 28 ps | own clock report, rel-02 routed |
| aclk insertion, skew | 350 ps, 80 ps | 302.5 ps, 8.4 ps | own clock report, rel-02 routed |
| receive capture skew per lane | 80 ps | 3.5 and 5.0 ps | own clock report, rel-02 routed |
| SLVT share | at most 28% of cells | 8.8% | own clock report, rel-02 routed |
| static IR drop | at most 3% per rail | 2.01% VDD, 2.24% VSS | sign-off ir, rel-02 |
| power at the workload | reported | 105.6 mW at TT, of which 84.2 mW in the register files' typical-only Liberty | sign-off power, rel-02 |
| idle standard-cell power | at most 15% of full load | 11.6% (2.17 of 18.68 mW at SS) | own power script, rel-02 routed with extracted parasitics |
| scan shift, every chain | no mismatch | 8 chains, 12,241 flops, no mismatch | own scan shift, rel-02 final netlist |
| no unknown control output after reset | none | none in 2,000 cycles, RTL and synthesized netlist | own four-state check, rel-02 |
| sign-off (`signoff run signoff/padl.toml`) | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 passed; rel-02's own `--record` run ended SIGNOFF FAIL on its two stale pending rows only | rel-02 and the release run |

The register files have a typical view only, so every timing and power figure through them is an
estimate. The IR-drop feed points assume chip M8 straps every 49.2 um per rail, which the specification
and the integration manual state as a requirement on the chip's grid.

Detailed routing still starts from about 14,000 violations (13,763 in rel-02). Cell padding removed the
crowded bins and cut pin access from minutes to seconds, but not the first pass's count, so its cause is
not found (runs grt-03, rel-01 and rel-02).

## Known weaknesses

- Release 1.0's hold closes with little to spare: +0.74 ps on one scan shift endpoint at FF and +2.1 ps
  on the next. The hold ECO, now part of `make final`, mends endpoints below 3 ps at FF in both modes; it
  has not yet been through finishing, DRC and LVS on a routed block (run eco-03 stopped before them).
  The global-route stage's own reroutes can also move a clock leaf's slew by about 12 ps after the leaf
  split (run grt-04).
- Release 1.0 can lose the stripe before an end of burst at the receiver (review finding DR-30), so a
  frame whose end falls there is recovered only by a NAC and a replay in a later burst. Fixed in the RTL
  for release 1.1 (commit 92bfc58; case `burst_end`).
- Mutants 25, 28 and 99 are caught only by the unit-boundary checks of `tests/cases/padl_unit_checks.sv`,
  and mutant 27 (the first stage of lane 0's reset synchronizer without a reset) only by the `relock`
  case, which times a lane's relock after its reset through STATUS. Both run in extra benches, which
  count for mutants and coverage but not at a release. Release 1.0's mutant run left mutant 27 surviving,
  because that run simulates the flattened netlist and the synchronizer probe binds to the RTL's
  hierarchy only.
- The `burst_end` scenarios end their frame in word 0 of the last stripe only; the other word positions
  are not driven by a directed case.
- Detailed routing starts from about 14,000 violations (13,429 in eob-01); after the first pass they
  fall to about 1,200, mostly M2 end-of-line keep-out and M3 spacing in the transmit and replay columns.
  The router writes no report for its first pass, so that pass's violations have not been read by type.
- The Liberty models carry only the late clock-to-output and the late edge of the forwarded clocks; the
  integration manual lists what they leave out.
- Adding IR feed points made the solver's VSS drop worse (run ir-01), so sign-off keeps 40 points per
  rail; the cause is not found.

## Release

Release 1.0 is commit 963095e. Its layout is that of rel-02, `make signoff RUN=rel-02` from a clean
checkout of 01fa259 with an empty build folder, and the flow, RTL, scripts and Makefile are the same at
both commits. `signoff run signoff/padl.toml --release` at 963095e on that build gave SIGNOFF PASS with
the release bars, the recorded figures of runs/signoff.csv included. The hand-off views (`make handoff`, checked by `make
model-check`) are rebuilt from the routed block and are not committed: GDS, LEF, Liberty at SS and FF,
netlist, SPEF and the SDC of each mode, as the integration manual describes.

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
scan check and the early sign-off. At commit d9a4f11, from a fresh clone with an empty build folder and an
empty HOME on this machine with no other run, `.ci/run` passed and `make ci` took 880 s (14.7 minutes), of
which the sources' sign-off took about 9 minutes. Earlier figures were 1,386 s at eec7ed6 on a loaded
machine and 1,582 s with the two halves one after the other.

The views that `make handoff` writes (none is committed) are the GDS, a LEF abstract with the M7 supply
straps, Liberty models at the slow and the fast corner, the final netlist, SPEF for each corner and the
SDC of each mode. The integration manual, [doc/integration.rst](doc/integration.rst), says what the
controller top must do with them.
