==============================
Riversdale-PADL release notes
==============================

A release of ``padl`` is one commit and the release run that built it. The checkout carries no tags. A
commit is signed off when ``make signoff`` from a clean checkout of it, with an empty build folder, ends
SIGNOFF PASS in its own ``signoff run signoff/padl.toml --record`` with every own check passing, and
``signoff run signoff/padl.toml --release`` at that commit on that build passes with the recorded
figures of runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - release
     - commit
     - build
     - verdict
   * - 1.0
     - 963095e
     - run `rel-02 <../runs/rel-02.rst>`_, ``make signoff RUN=rel-02`` at 01fa259
     - SIGNOFF PASS, 29 passed, in the release run at 963095e
   * - 1.1
     - 2c487da
     - run `rel-05 <../runs/rel-05.rst>`_, ``make signoff RUN=rel-05``
     - SIGNOFF PASS, 28 passed with ``--record`` and 29 with ``--release``
   * - 1.1 with the stronger bench
     - db4b1af
     - run `rel-06 <../runs/rel-06.rst>`_, ``make signoff RUN=rel-06`` from a fresh clone
     - SIGNOFF PASS, 28 passed with ``--record`` and 29 with ``--release``
   * - 1.2
     - 34f0761
     - run `rel-10 <../runs/rel-10.rst>`_, ``make signoff RUN=rel-10`` from a fresh clone, configuration
       ``signoff/padl_eco.toml``; e60fa76 adds the run's recorded figures
     - SIGNOFF PASS, 28 passed, with ``--record``; SIGNOFF PASS, 30 passed with ``--release``
   * - 1.2, first build (not signed off)
     - 63404ce
     - run `rel-09 <../runs/rel-09.rst>`_, the same layout
     - SIGNOFF OPEN, 27 passed, equiv open on a tool row, with ``--record``; SIGNOFF FAIL on equiv with
       ``--release``
   * - 1.3 (not signed off, not delivered)
     - adc871b
     - development runs `fix-01 <../runs/fix-01.rst>`_ and `fix-02 <../runs/fix-02.rst>`_ on rel-10's
       databases, configuration ``signoff/padl_eco_fix.toml``
     - fix-03: SIGNOFF FAIL, 27 passed, electrical (one slew) and goals (hold) failed; no release run
   * - 1.4
     - ad6baf2 (layout flow 31d39f2)
     - run `rel-11 <../runs/rel-11.rst>`_, ``signoff run --release`` from a fresh clone on the build of
       run `eco-06 <../runs/eco-06.rst>`_ (lay-02's route at 6d5b848, the hold and slew ECO, swap and
       finishing at 31d39f2)
     - SIGNOFF PASS, 29 passed, with ``--release`` (rel-11); eco-06's ``--record`` run passed 26 and failed
       electrical only on two stale pending rows, which 3b8bd80 removes
   * - 1.5
     - 53c7e93 (RTL and flow inputs of 8afb8f2)
     - run `lay-03 <../runs/lay-03.rst>`_, ``make final`` from a fresh clone with an empty build folder at
       8afb8f2, ``signoff run --record`` at 53c7e93
     - SIGNOFF PASS, 28 passed, with ``--record``; no ``--release`` run
   * - 1.6
     - 150376b (RTL of 025c13c); cb45382 adds the run's recorded figures
     - run `lay-04 <../runs/lay-04.rst>`_, ``make signoff RUN=lay-04`` from a fresh clone with an empty
       build folder, the layout at ece69da and the sign-off at 150376b, whose flow inputs are the same
     - SIGNOFF PASS, 28 passed, with ``--record``; SIGNOFF PASS, 29 passed, with ``--release``, every
       own check passing

The release runs are rel-01 to rel-11. rel-01 (8a3a3b9) and rel-02 led to release 1.0. rel-03 (c2d1bd0)
and rel-04 (bf2f57c) were stopped before sign-off, and rel-05 is release 1.1. rel-06 rebuilt release
1.1's block at db4b1af. rel-07 (ba5dd6d) stopped in release 1.2's routing, rel-08 (63404ce) was
ended by a stop of the machine, rel-09 built release 1.2's layout and ended SIGNOFF OPEN on equiv, and
rel-10 built it again and signed it off. rel-11 signed off release 1.4 on eco-06's build. Every other
run is listed in the `runs table <../runs/README.rst>`_.


Release 1.0
===========

Release 1.0 is commit 963095e. Its layout is that of run rel-02, ``make signoff RUN=rel-02`` from a
clean checkout of 01fa259 with an empty build folder on ten threads. The flow, RTL, scripts and
Makefile are the same at both commits, and ``signoff run signoff/padl.toml --release`` at 963095e on
rel-02's build ended SIGNOFF PASS with the release bars (29 passed). rel-02's own ``--record`` run had
ended SIGNOFF FAIL on two stale rows of the pending list alone (slack and clocks, whose items all
passed). Commit 963095e clears the list and takes the run's recorded figures. Release 1.1 changes
nothing in that commit.

What changed
------------

The RTL was frozen at commit 83c6519. Two changes followed before release 1.0, each with its reason in
its commit message:

* the link-start search of the power modes (a4799f8, review findings DR-26 and DR-29)
* the lane buffer's write side held in reset until the transmit reset is seen released (5597b92), which
  the gate-level runs of frz-04 failed on

The flow took the fixes found after frz-04: the scan control repair, the transmit-window delay chosen
against sign-off's view (tx-01), denser M6 and M7 straps (ir-01), cell padding (grt-03) and a
register-file clock lead of 25 to 40 ps. rel-01 (8a3a3b9) carried them and ended SIGNOFF FAIL, 26
passed, with one hold endpoint at -0.2 ps (``scan_in[7]`` at FF) and 69.2 ps of clock-pin slew on 8
pins at TT. The answer (run grt-04, in rel-02) splits clock leaves whose register pins read over 52 ps
at SS on a first global route, asks 15 ps more hold of the scan inputs in the flow's own mode, and
repairs hold at global route to 8 ps.

What it gained
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - frz-04 (frozen RTL)
     - rel-02 (release 1.0)
   * - setup, func, SS
     - -24.5 ps (``tx_data1``)
     - +10.1 ps (transmit window of lane 1)
   * - hold, FF
     - -5.5 ps, 4 endpoints
     - +0.74 ps (a scan input of ``u_replay_buffer.read_addr``)
   * - IR drop, VDD and VSS
     - 3.85%, 4.01%
     - 2.01%, 2.24%
   * - gate-level runs
     - 18 of 22
     - 22 of 22 in the run, 24 of 24 items in the release run
   * - cells and standard-cell area, routed
     - 53,143, 8,591 um2
     - 55,594, 8,784 um2

In the release run, coverage read 99.0% of lines and 98.3% of branches, and the mutants 90.0% of the
draw and 95.0% of the control draw, with the testbench of 963095e (its search run and wake-up check
added). rel-02's own run, with the testbench of 01fa259, read 98.8%, 98.1%, 86.7% and 85.0%.


Release 1.1
===========

Release 1.1 is commit 2c487da, run rel-05. ``make signoff RUN=rel-05`` from a clean checkout of 2c487da
with an empty build folder, on ten threads in 2 h 23 min, ended::

   SIGNOFF PASS padl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

in its own ``--record`` run, and every own check passed in the same run: clock report, transmit window,
scan shift, idle power ratio, four-state runs, hand-off views, model check, margins and picture.
``signoff run signoff/padl.toml --release`` at 2c487da on that build, with the run's recorded figures,
ended::

   SIGNOFF PASS padl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was on the pending list. Two release runs came before it. rel-03 (c2d1bd0) stopped in the hold
ECO's merge check, on router markers that had a single net as their source, which commit bf2f57c leaves
out of that check. rel-04 (bf2f57c) was stopped by hand at global route once run eco-05 had shown the
hold miss that it would meet. Commit 2c487da sizes the ECO's chain of delay cells to each endpoint's
shortfall.

What changed
------------

Release 1.1 fixes review finding DR-30, with the third RTL change after the freeze. The last stripe before an end of burst was lost at the
receiver, so a frame ending there came back only by a NAC and a replay in a later burst. Lock loss now
reaches the deskew unit only through a flag that block sync sets on a real loss of lock, so the EOB
block ends the burst in order behind every block written before it (commit 92bfc58). The test case
``burst_end`` failed all six scenarios on the release 1.0 RTL (run burst-end-01). In rel-05 the frame
left ``net_rx`` 45 to 65 cycles after the EOB in every scenario.

The flow adds a balancing step for the gated core_clk sub-trees (run cts-05) and runs the hold ECO in
``make final`` and ``make signoff``. The ECO times shift mode through held clock gates (eco-04) and sizes
its delay to each endpoint (rel-03, eco-05). The routed block holds 19 delay cells from it.

Release 1.1 keeps the ports, pins, outline, supply straps, constraints and register map of release 1.0.
The integration manual, section Releases, gives what changes for the controller top.

Figures that moved
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 17 17 44

   * - figure
     - rel-02 (release 1.0)
     - rel-05 (release 1.1)
     - cause
   * - cells at synthesis
     - 48,434
     - 48,492
     - the lock-loss flag and the wider lock synchronizer of the DR-30 fix
   * - cells and wire, routed
     - 55,594, 346,618 um
     - 55,082, 339,339 um
     - 670 fewer hold buffers at the tree (2,972 against 3,642). The drop came with the balancing step
       (eob-01, the same RTL without it, had 3,506) and was not traced further.
   * - setup, worst of all
     - +10.1 ps
     - +11.0 ps
     - a new placement and tree, with lane 1's transmit window still the worst path
   * - setup, register paths
     - +22.5 ps
     - +27.0 ps
     - a new placement and tree
   * - hold, register paths at FF
     - +0.74 ps
     - +3.12 ps
     - The hold ECO mends every endpoint below 3 ps in both modes. Without it rel-05 would have
       missed by 16.5 ps at the lock synchronizer's scan inputs (rel-03).
   * - hold, worst of all
     - +0.74 ps at FF
     - +2.51 ps, lane 0's transmit window at SS
     - The transmit hold margin of lane 0 fell from 9.2 to 2.5 ps. The forwarded-clock chains are
       chosen at the tree, where this margin read 12.4 ps, and routing moved lane 0's data about 10 ps
       earlier. eob-01, without the balancing step, read 2.7 ps.
   * - core_clk insertion and skew
     - 334.2 ps, 70.1 ps
     - 320.5 ps, 68.5 ps
     - the balancing step (45.5 ps of spread at the tree), plus 18 ps from routing
   * - aclk insertion
     - 302.5 ps
     - 295.0 ps
     - the new tree
   * - rx_clk0, rx_clk1, tx_clk insertion
     - 180.7, 183.6, 178.0 ps
     - 180.1, 170.5, 178.6 ps
     - the new tree
   * - receive capture skew, lanes 0 and 1
     - 3.5, 5.0 ps
     - 7.0, 4.8 ps
     - the new tree
   * - clock-pin slew at TT
     - 48.2 ps
     - 52.4 ps
     - a leaf of the receive buffer's address registers, which read under 52 ps at SS at global
       route and so was not split
   * - port skew of core_clk at SS
     - 29.7 ps
     - 16.3 ps
     - the balanced tree
   * - IR drop, VDD and VSS
     - 2.01%, 2.24%
     - 2.12%, 2.16%
     - a new placement under the same grid
   * - power at the workload, TT
     - 105.6 mW
     - 105.2 mW
     - fewer cells and less wire
   * - SLVT share, scan flops
     - 8.8%, 12,241
     - 8.3%, 12,247
     - the new netlist
   * - idle power ratio
     - 11.6%
     - 11.7%
     - the new layout and netlist
   * - coverage, lines and branches
     - 99.0%, 98.3% (release run)
     - 99.2%, 98.5%
     - the ``burst_end``, unit-check and ``relock`` cases
   * - mutants, draw and control draw
     - 90.0%, 95.0% (release run)
     - 100%, 100% with the extra benches
     - the same cases. The design's own bench alone still gives 90.0% and 95.0%, as in release 1.0.

Detailed routing went from 13,763 violations to none in five passes (1 h 56 min beside other work) in
rel-02, and from 14,039 to none in seven passes (51 minutes) in rel-05. The first pass's markers were
read by rule, layer and region in run drt-02. They follow the density of cell pins over the whole core,
with no hot spot that global routing could relieve, so the count stays as understood.


Known weaknesses
----------------

Release 1.1 keeps these weaknesses, and release 1.2 inherits them where it does not say otherwise:

* Hold margins are thin. The hold ECO mends to 3 ps at FF, and lane 0's transmit window holds by +2.51 ps
  at SS because its forwarded-clock chain is chosen before routing, which moved the lane's data by
  about 10 ps. The top must check these paths in its flat timing.
* core_clk skew has 11.5 ps left, because routing adds about 18 ps to the tree's estimate. The first
  suspect is the always-on branch's long trunk net, balanced on the M5 wire estimate but read at 42 ps
  of wire delay at FF routed (rel-03).
* The same net makes the lock synchronizer's scan inputs miss hold before the ECO. The global-route
  repair leaves them above its 8 ps margin with its estimate of that net, so the release relies on the
  hold ECO's routed timing.
* The hold ECO's merge check skips router markers with a single net as source, because the checker
  reports such markers on untouched wires of a block read afresh. Sign-off's DRC judges those shapes.
  The cause inside the checker is not found.
* Mutants 25, 28 and 99 are caught only by the unit-check extra bench, which does not count at a
  release. Each holds a clock-gate or register-file enable high in idle, which no port shows, and
  sign-off's bench may not reach inside the design.
* The ``burst_end`` scenarios do not choose the word in which their frame ends, so word 1 is not reached
  with the fix. The release 1.0 RTL lost frames ending in words 0 and 1 (burst-end-01).
* Detailed routing's first pass starts from about 14,000 markers spread over the core (drt-02). They
  follow the density of cell pins with no hot spot, so no pin-access or layer setting was tried.
* The Liberty models carry only the late clock-to-output and the late edge of the forwarded clocks, so
  hold from the outputs reads optimistic in them. The integration manual lists what they leave out.
* Extra IR feed points made the solver's VSS drop worse (ir-01), so sign-off keeps 40 points per rail.
  The cause is not found.


Release 1.1 with the stronger bench
===================================

Commit db4b1af carries release 1.1's block with the stronger bench. Its RTL, constraints, flow, scripts
and Makefile are those of 2c487da. It differs in the testbench, ``design.json`` (the bench's run list),
``signoff/padl.toml`` (the extra benches) and the documents. Until release 1.2, the commits after
db4b1af change documents and records only.

``make signoff RUN=rel-06`` from a fresh clone of db4b1af with an empty build folder, on ten threads in
2 h 06 min, ended SIGNOFF PASS padl: 28 passed in its own ``--record`` run with every own check
passing, and ``signoff run signoff/padl.toml --release`` at db4b1af on that build ended SIGNOFF PASS
padl: 29 passed. Its synthesized netlist, placement, tree, routed and final databases and final netlist
have the same SHA-256 as rel-05's, and the layout picture is the same byte for byte. Every figure of its
report equals rel-05's but the bench's simulation time, so the views of release 1.1 stand.

What changed
------------

Commit ee0594c runs the ``burst_end`` and ``relock`` cases in the design's own bench rather than in an
extra bench (``test=deskew,then=burst_end`` and ``test=resets,then=relock``), so that they count at a
release and run on both netlists. Up to release 1.1 the gate-level runs did not include them. Commit
db4b1af brings the specification and the review table in line. Run tb-01 took the new bench through
design, bench, gate-level runs, coverage and mutants on rel-05's netlists.

Figures that moved
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - rel-05 (2c487da)
     - tb-01 and rel-06 (db4b1af)
   * - gate-level runs
     - 24 of 24, without ``burst_end`` and ``relock``
     - 24 of 24 with them, on both netlists from seed1 to seed3 and all ones
   * - mutants, the design's own bench alone (binds at a release)
     - 90.0%, 95.0% (25, 27, 28 and 99 survive)
     - 93.3%, 95.0% (25, 28 and 99 survive)
   * - word of the stripe in which a power-mode ``burst_end`` frame ends
     - 3, 2 and 0
     - 2, 3 and 0 (behind the deskew case)

Mutant 27 (``u_clock_reset.u_rx0_reset.reset_meta`` never reset) is now caught by the relock run.
Coverage by the design's own bench alone reads 99.2% of lines and 98.5% of branches, as with the extra
benches. The idle-close scenarios of ``burst_end`` still end their frame in word 0.


Release 1.2
===========

Release 1.2 is a power recovery ECO on release 1.1's final database, built by ``make signoff`` at commit
34f0761 in run `rel-10 <../runs/rel-10.rst>`_, which ended ``SIGNOFF PASS padl-eco: 28 passed`` with
every own check passing; ``--release`` on that build: SIGNOFF PASS, 30 passed. Release 1.2 is signed off.
Its first build, rel-09 at 63404ce, gave the same layout (the same SHA-256 at every stage) and ended
``SIGNOFF OPEN padl-eco: 27 passed; open: equiv`` on the tool row ``padl-eco:equiv:registers``: 12 CRC
registers that sign-off's equivalence check left undecided at its fixed conflict limit, which
``scripts/equiv_rest.sh`` proved. The resynthesis of the patched RTL had grouped their XOR trees
otherwise than release 1.1's netlist, because ABC's result follows the order of its input and the patch
reordered it. From 34f0761 the resynthesis lists the patched logic to ABC in release 1.1's order
(``scripts/abc_order.py``), and equiv proves every register.

What changed
------------

* ``eco/rf_clock_gates.patch`` gates each register-file port's clock with its own enable through
  ``padl_sram_clock_gate`` (ICGx5 SLVT, test enable ``scan_en``). Make applies the patch to a copy of
  ``rtl/`` under ``build/eco/src`` and resynthesises it for the equivalence check. Release 1.1's
  ``rtl/`` is unchanged.
* Stage 1, ``flow/scripts/eco_rf_gates.tcl``, starts from release 1.1's final database (after its hold
  ECO), places the 24 gates beside the macros' clock pins with every start cell locked, takes one
  ``clk_mem`` root delay cell out to keep the register files' lead, and routes the block again inside
  release 1.1's global-route guides, with new guides for the 78 changed nets and the 23 nets whose
  guides miss a pin (``ECO_RF_ROUTE=guided``). Every signal net is routed again; the guides keep most of
  them where they were.
* Stage 2, ``flow/scripts/eco_vt_swap.tcl``, moves data cells and flops to a higher threshold where
  every endpoint keeps its guard in both modes at SS and FF, no cell's pins exceed a 300 ps slew guard,
  and the clock limits hold. Clock cells keep their flavour. ``flow/scripts/eco_tx_window.tcl`` then
  swaps a forwarded-clock delay cell and cells on the paths of the worst transmit pins to widen each
  lane's narrower transmit margin, chosen at SS and judged at SS, TT and FF alone.
  ``eco_vt_swap_check.tcl`` shows that no cell moved and no wire changed in stage 2.
* ``signoff/padl_eco.toml`` is the ECO's configuration, with a [frozen] table against release 1.1's final
  database and the goals of release 1.2, and ``signoff/padl_eco_swap.toml`` judges stage 2 alone.
  ``make signoff`` builds release 1.1's layout and runs the ECO; ``make signoff-base`` gives release
  1.1's sign-off.
* ``make rf-clocks`` (tests/cases) checks each register-file port's clock edges against its accesses on
  the patched RTL and the ECO's final netlist, and the gate unit checks bench covers the gates' mutants.
* ``make eco-synth`` first synthesises release 1.1's RTL again (variant ``eco_ref``) and keeps ABC's
  input; the patched synthesis then calls ABC through ``scripts/abc_order.py``, which matches every
  signal of its input to the reference's, lists them in the reference's order, checks that the file
  lists the patched design's own logic, and stops otherwise (``flow/scripts/synth.tcl``). Release 1.1's
  synthesis, which sets neither variable, is unchanged (the same SHA-256).

Figures
-------

From rel-10 against release 1.1 (rel-05); rel-09's record gives the whole table and the tool's lines,
and rel-10's figures equal rel-09's (rel-10's record).

* sign-off power at the workload (TT) 46.1 mW against 105.2, of which 25.9 mW against 84.2 is the
  register files' typical-only Liberty, an estimate
* standard-cell leakage at SS, 100 C: 0.898 mW idle and 0.721 mW in the workload, against 1.395 and
  1.128 (35.6% and 36.1% lower); by group, idle: sequential 0.052, combinational 0.125, clock 0.721 mW
  (release 1.1: 0.302, 0.379, 0.714)
* idle standard-cell power at SS 1.623 mW, 9.5% of 17.03 mW at full load (2.145 mW, 11.7% of 18.34)
* worst setup +12.10 ps (lane 1 transmit window, SS) and worst hold +5.34 ps (a scan input at FF),
  against +11.0 and +2.51; lane 0's transmit hold at SS +7.44 ps against +2.51
* static IR drop 1.14% (VDD), against 2.16% (VSS); SLVT share 4.0% against 8.3%
* core_clk insertion 317.9 ps and skew 63.7 ps, against 320.5 and 68.5; clock-pin slew at TT 52.3 ps
* 55,105 cells (24 gates added, one root delay cell removed), 16,890 of them with another threshold
  flavour, none moved; 16,394 nets' wires differ from release 1.1's

Runs
----

The development run pwr-01 met the power targets with release 1.1's worst setup and hold, and failed
routing, DRC and LVS at the gates' routing, which did not close on the hold ECO's cut-down copy. The
release run rel-07 (ba5dd6d) rebuilt release 1.1's layout exactly and stopped in the gates' routing on
the whole block with release 1.1's wires kept (DRT-1231, about 1,100 spacing markers at cell pins); a
full reroute along a new global route closed the routing but took lane 0's transmit hold to +2.12 ps
and two slews over their limit. rel-09 routes inside release 1.1's guides, guards slews in the swap and
re-centres the transmit windows; its record gives the trials that led there. rel-10 rebuilt rel-09's
layout at 34f0761 with the ordered resynthesis and passed; probe drt-03 found that the router marks the
same spacing faults on release 1.1's final database with no edit at all.


Release 1.3 (not delivered)
===========================

Release 1.3 was a functional ECO on release 1.2's final database and was never signed off; release 1.4
carries its RTL changes in a new layout. Its scripts and patches stay in the tree outside the build, and
run at commit adc871b. A functional
review of release 1.2's RTL found four faults against the specification and the interface document
(FR-1 to FR-4) and one fault of the interface document (FR-5); the design review gives each with its
failing case and test.

Changes
-------

* ``eco/fixes/rtl.patch``: the replay latency count is not started by a NAC that meets the EOB's second
  half (FR-1); an SOF still waiting in the frame mux register does not count as a frame on the line at a
  link start (FR-2); the AXI4-Lite slave raises no ready while a transfer is in progress (FR-3); each
  lane's reset passes into core_clk through ``padl_sync``, and the lane reads unlocked and the lanes not
  aligned while it is seen (FR-4).
* ``eco/fixes/tb.patch``: the finding runs, as follow-on tests of existing runs (``+then`` takes a list),
  and a check of the AXI4-Lite readies in every run. FR-1 to FR-4 fail on release 1.2's RTL and pass on
  the fix; FR-5's run passes on both.
* ``make eco-fix-src eco-fix-synth eco-fix-gates eco-fix-final``: the patched copy, its resynthesis in
  ``abc_order.py``'s changed mode (release 1.1's mapping kept for the logic that matches it), the
  patch by ``scripts/eco_patch.py``, the edit, placement and route of the changed nets by
  ``flow/scripts/eco_fix.tcl`` and ``eco_route_changed.tcl``, and the finishing stages.
* ``flow/scripts/eco_vt_swap_check.tcl``, an own copy of sign-off's frozen check, is out of the flow;
  the frozen run of ``signoff/padl_eco_swap.toml`` stands for release 1.2's swap. Release 1.2's
  databases do not change.
* ``make signoff`` ends in release 1.3's sign-off; ``make signoff-eco`` gives release 1.2's.

Known weaknesses
----------------

* fix-02 missed setup (+8.93 ps) and hold (+4.42 ps) against release 1.2's figures, and 128 pins broke
  the slew limit (fix-02's record).
* A clock leaf that gains a new flop's clock pin is routed anew, and the router moved two more clock nets
  around them in fix-02.


Release 1.4
===========

Release 1.4 is a new layout from RTL. Driving release 1.3's RTL at every port against the specification
and the interface document found seven faults (PF-1 to PF-7 in the design review), three of which hang
the register port or the link. The new layout holds their mends together with release 1.2's
register-file port gates and release 1.3's fixes, so no ECO stage is left in the flow.

Changes
-------

* ``rtl/``: release 1.2's port gates (``eco/rf_clock_gates.patch``) and release 1.3's fixes
  (``eco/fixes/rtl.patch``) are part of the RTL. The AXI4-Lite slave's takes are gated with the core
  reset as its port readies are (PF-1), and a holder that fills lowers the other direction's readies
  (PF-5). A poll NAC is sent no sooner than 512 cycles after the last one (PF-2). A failed PACP handshake
  takes the link down at the end that failed, which restarts it with the mode search, and an INIT_REQ
  drops a pending confirm or change (PF-3). The token channel has one sent strobe for each PACP kind
  (PF-4). FRAME_COUNT[31:16] counts every new pick (PF-6). ``clk_rx`` runs
  16 cycles after the last lock falls and while an elastic buffer's read side is in flush (PF-7).
* ``tests/cases/padl_tb.patch``: the bench's own runs on a copy of the locked bench, release 1.3's
  finding runs and seven more follow-on tests (``axi_reset``, ``short_poll``, ``lost_confirm``,
  ``pacp_meet``, ``axi_order``, ``frame_count``, ``sos_eob``). On release 1.3's RTL exactly the seven
  runs that hold them fail; on release 1.4's RTL all twelve pass.
* ``flow/scripts/cts_post.tcl`` places each register-file port gate beside its macro's clock pin, with
  one clock buffer per macro, and sets the register files' clock lead at the macro pins.
* ``make final`` runs the threshold-voltage swap and the transmit window step (``vt_swap.tcl``,
  ``tx_window.tcl``) after the hold ECO, on the routed block. ``make signoff`` signs off
  ``signoff/padl.toml`` on that layout. The ECO rules of releases 1.2 and 1.3 leave the Makefile.
* The hold ECO also buffers every net whose loads come within 20 ps of the 320 ps slew limit at SS or
  FF (``eco_slew.tcl``), one BUFx6f for each group of at most 16 loads. In eco-06 it split the two
  fanout-100 nets on which lay-02 broke the limit at FF (331.4 ps) and one more, and the worst slew fell
  to 298.1 ps.

Known weaknesses
----------------

* Release 1.4 has no rebuild from an empty build folder: its layout is lay-02's route, made in a fresh
  worktree of 6d5b848, carried on at 31d39f2. A fresh clone reproduced lay-02 stage by stage up to the
  detailed route, which was ended by memory exhaustion and not repeated.
* The clock-pin slew at TT is 59.6 ps against the limit of 60, on the receive buffer's write address.
* The slew ECO's route took six rounds, each from the third adding one neighbour over an M3
  corner-spacing marker against a held wire, because the router applies no corner spacing to the held
  wiring of the cut-down copy. ``ECO_ROUNDS`` allows eight.
* A failed power-mode handshake takes the link down even where both ends are in one mode, so frames not
  yet acknowledged are lost then too (PF-3).
* The test of PF-3 emulates the far end in the bench's PHY model, and the sos_eob test fails on release
  1.3's RTL at one gearbox offset only.
* CI took 3,043 s at 238edf6 beside sign-off, over the 20 minutes asked.


Release 1.5
===========

Release 1.5 is a new layout from RTL. Driving release 1.4 at its ports showed that a failed PACP
handshake lost every frame taken at ``net_tx`` and not yet acknowledged, also when both ends stayed in
one mode (PF-8 in the design review). Release 1.5 replaces the link drop of release 1.4 with a resume
that keeps the data link state of both ends.

Changes
-------

* ``rtl/``: a request that ends without its confirm, or a confirmed change dropped after its timeouts,
  starts a resume (``padl_pacp.v``, ``padl_tx_link.v``). The end keeps its sequence numbers, frames,
  credit and receive state, sends RESUME_REQ (INIT op 3) in place of every other token and runs the mode
  search. An up end answers RESUME_REQ with RESUME_ACK (INIT op 4) and drops a waiting confirm or
  confirmed change. The resume ends on the peer's RESUME_REQ or RESUME_ACK with a rewind, AFCs for both
  classes and one NAC. The receive link decodes both ops and no longer restarts on an own link drop
  (``padl_rx_link.v``). A link start by the peer still drops the frames not yet acknowledged, now stated
  to include those waiting for credit.
* ``tests/cases/padl_tb.patch``: runs ``resume_keep``, ``resume_reset`` and ``resume_ignore``, and
  ``lost_confirm`` rewritten for the resume with a case in which the search must find the far end in
  mode 1. No run forgives frames at an INIT-type token. On release 1.4's RTL ``resume_keep`` and
  ``lost_confirm`` fail with frames lost. ``design.json`` runs the three new tests behind
  ``search`` and ``lost_confirm``, within sign-off's twelve runs.
* ``model/murphi/padl_dl_messages.m``: the resume, a failure rule at either end and modes that differ
  until a resuming end meets the peer.
* The specification (Failed handshake, Link start, Mode search, Word formats, Check values, Protocol
  models, Verification) and the interface document describe the resume.
* ``scripts/power_ratio.py`` hands report_power a dump of the block's own signals. Verilator dumps the
  whole bench whatever the scope of ``$dumpvars``, and read_vcd misread the bench's 64-bit variables
  with the top bit set: with the new bench the idle leakage read 1.675 mW, with single cells 200 times
  above their largest Liberty state, and a second run stopped in read_vcd.

Known weaknesses
----------------

* Release 1.5 has no ``--release`` run, and its setup slack (+10.8 ps) is 0.2 ps under release 1.1's. Its layout was built by ``make final`` from an empty build folder at 8afb8f2, and
  ``make signoff`` did not run as one command.
* A resume can end on a RESUME_ACK that answered an earlier resume and leave the ends in two modes
  (PF-10). Release 1.6 mends it.
* A PWR_CNF or HIB_CNF that is in the frame mux register when the PACP unit acts on the peer's
  RESUME_REQ still leaves, with no change recorded and ``pacp_fail`` clear (PF-9). The peer ignores it.
  A RESUME_REQ in the frame mux register when a resume ends also still leaves, after the RSS.
* The resume is tested in loopback with the PHY model as the far end. The two-block peer run has no
  failed handshake.
* The message model takes 190 s of its five minutes, and it checks one channel fault with one failure
  or two failures, not two faults and a failure.
* core_clk skew is 75.1 ps against 80, where eco-06 had 53.8 ps.


Release 1.6
===========

Release 1.6 is a new layout from RTL. Driving release 1.5 at its ports with ``PACP_TIMEOUT`` below a
round trip showed a resume that ended on RESUME_ACKs answering the one before, after which the peer
applied a change that the block had dropped, and no frame passed again (PF-10 in the design review).

Changes
-------

* ``rtl/``: RESUME_REQ carries a tag for each resume in bits [55:48], and RESUME_ACK returns the tag of
  the latest RESUME_REQ received (``padl_tx_link.v``, ``padl_rx_link.v``). A resume ends only on a
  RESUME_ACK with its own tag or on a RESUME_REQ whose tag differs from the peer's last one, and an
  INIT_REQ received while resuming is answered without ending the resume. The mode search count starts
  again on any INIT or RESUME token (``padl_pacp.v``).
* ``model/padl_ref_pkg.sv`` is the locked reference model that accepts the tag.
* ``tests/cases/padl_tb.patch``: the far end tags its resumes and returns tags, the line monitor checks
  the block's tags, ``resume_reset`` and ``resume_ignore`` follow the new rules, and the new run
  ``resume_stale`` fails on release 1.5's RTL. The same patch builds each piece of the bench once: the
  PHY model handles a stripe from one call site for each lane and walks an error mask in a loop instead
  of 64 copies, and the tests run in four processes that hold a quarter of them each. The bench's C++
  falls from 123 MB to 24 MB and builds in under seven minutes on four jobs, where its largest compile
  job took over an hour and 8 GB; built before and after, the twelve lines print the same lines.
* ``model/murphi/padl_dl_messages.m``: tags, the new rules, and a failed handshake allowed at any time.
  The old rules give counterexamples of 33 to 54 steps.
* ``flow/scripts/eco_slew.tcl``, ``eco.tcl``: the hold and slew ECO splits clock leaves that come within
  5 ps of the 60 ps clock-pin slew limit at TT. lay-04's first final database reached 71.6 ps on three
  leaves of the descriptor store.
* ``flow/scripts/vt_setup.tcl`` and the Makefile's ``setup`` step: after the swap and the transmit
  window, data cells on paths within 14 ps of setup at SS take one threshold lower, with no cell moved
  and no wire changed. On lay-04's final database it took two buffers of the ``net_tx_sof`` input path
  to SLVT, and sign-off's worst setup from +7.5 to +13.6 ps (vts-01). Release 1.6's layout, lay-04,
  was signed off before the step was written. lay-05 runs the step on lay-04's build and signs off at
  +13.6 ps with ``--record`` and ``--release``, but is not a release, since its earlier stages are
  lay-04's build.
* The specification (Failed handshake, Mode search, Word formats, Check values, Protocol models,
  Verification), the interface document and the integration manual describe the tags. The bound on
  ``PACP_TIMEOUT`` is gone.

Known weaknesses
----------------

* lay-04, the layout signed off without the setup step, has a worst setup slack of +7.5 ps at SS,
  under release 1.1's +11.0 ps. The path is the input budget of ``net_tx_sof`` into the enable of the
  transmit branch's clock gate.
* INIT_REQ and INIT_ACK carry no tag, so an INIT_ACK that answered an earlier link start might end a
  later one. No test covers a core reset of one end while an INIT_ACK of the other is on the line.
* core_clk skew is 78.1 ps against 80.
* A tag comes round after 256 resumes. The message model takes three tag values and checks that a count
  never wraps within its two faults.
* The message model takes 250 to 280 s of its five minutes.
* The resume is tested in loopback with the PHY model as the far end. The two-block peer run has no
  failed handshake, and a release 1.5 block as the peer returns no tag.

