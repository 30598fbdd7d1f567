Runs
====

One row per run of the flow. Slack is at the slow corner (SS, 0.63 V, 100 C) in mode ``func`` with 5%
OCV and the specification's uncertainty, in ps; hold is at the fast corner. Figures before the clock
tree use ideal clocks. Every timing figure rests on the typical-only view of ``fakeregfile_128x64`` with
its 10% derate and is an estimate on the macro paths.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS core_clk
     - TNS, all clocks
     - worst hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - place-01
     - working tree between 06c5491 and 4e42793
     - detailed placement
     - +45.4
     - -6,495 (lane clocks only, no tree)
     - -11.9 (no tree)
     - 0 (trial global route)
     - not run
     - 6,953 std cells, 3,371 macros
     - `place-01 <place-01.rst>`_
   * - cts-01
     - as place-01
     - clock tree, stock, no repair
     - not read
     - 
     - forwarded clock -233 (hold)
     - 
     - 
     - 
     - see cts-02
   * - cts-02
     - as place-01
     - clock tree and balancing, repair stopped (RSZ-0060)
     - no violation
     - 0
     - -22.1 after 10,883 buffers
     - 
     - 
     - 
     - `cts-02 <cts-02.rst>`_
   * - cts-03
     - as place-01
     - clock tree, balancing and repair
     - no violation
     - 0
     - +5.0 (4,299 hold buffers)
     - 
     - 
     - 8,814 std cells, 3,371 macros
     - `cts-03 <cts-03.rst>`_
   * - grt-01
     - as place-01
     - global route and repair
     - +2.4
     - 0
     - +4.9
     - 0
     - 
     - 8,833 std cells, 3,371 macros
     - `grt-01 <grt-01.rst>`_
   * - drt-01
     - as place-01
     - detailed route, first pass, then stopped
     - not read
     - 
     - 
     - 
     - 14,929 router markers after pass 1
     - 8,833 std cells, 3,371 macros
     - `drt-01 <drt-01.rst>`_
   * - main-01
     - 22d5dcb
     - detailed route, second pass running
     - +1.4 at global route
     - 0
     - +5.0
     - 0
     - 14,969 router markers after pass 1
     - 7,001 std cells at synthesis, 3,371 macros
     - `main-01 <main-01.rst>`_
   * - frz-01
     - 83c6519 (frozen)
     - detailed route, first pass running
     - +4.5 at global route
     - 0
     - +5.0
     - 0
     - not read
     - 7,001 std cells at synthesis, 3,371 macros
     - `main-01 <main-01.rst>`_
   * - grt-02
     - 83c6519 (frozen)
     - global route of frz-01 with M2 and M3 adjustments
     - +5.8
     - 0
     - repair running
     - 0
     - not run
     - as frz-01
     - `grt-02 <grt-02.rst>`_
   * - frz-02
     - 83c6519 (frozen), flow between ccf3a29 and 3c42533
     - GDS and a whole sign-off run
     - -78 at sign-off (``tx_data1`` output setup); +5.0 at global route
     - -450 (output setup at SS)
     - -2.3 (sign-off, FF, 7 endpoints)
     - 0
     - 0 after 4 passes; sign-off DRC clean
     - 7,001 std cells at synthesis, 3,371 macros
     - `frz-02 <frz-02.rst>`_
   * - frz-03
     - 83c6519 (frozen), 3c42533
     - clock tree and global route, stopped in detailed route
     - not read
     - 
     - 
     - 0
     - not run
     - as frz-02
     - `cts-04 <cts-04.rst>`_
   * - cts-04 to cts-07
     - 83c6519 (frozen), working trees before 1f3fe4f
     - clock tree from the frz-02 placement
     - not read
     - 
     - 
     - 
     - 
     - as frz-02
     - `cts-04 <cts-04.rst>`_
   * - frz-04
     - 83c6519 (frozen), 1f3fe4f
     - GDS and a whole, recorded sign-off run
     - -24.5 at sign-off (``tx_data1`` output setup); +5.7 at global route
     - -54 (output setup at SS)
     - -5.5 (sign-off, FF, 4 endpoints)
     - 0
     - 0 after 6 passes; sign-off DRC clean
     - 8,591 std cells, 3,371 macros (routed)
     - `frz-04 <frz-04.rst>`_
   * - eco-01
     - 83c6519 (frozen), make eco of ac96fc8 and later
     - ECO on the routed frz-02, stopped in detailed route
     - not read
     - 
     - 
     - 
     - not finished (10% of the first pass in 10 minutes)
     - 17 cells added
     - `frz-02 <frz-02.rst>`_
   * - place-02
     - 83c6519 (frozen), 0bcc084
     - placement, placement check and signoff --early
     - not read
     - 
     - 
     - 
     - not run
     - 16 scan-port buffers added
     - this table
   * - ir-01
     - 83c6519 (frozen), 256dbcf with a denser M6 and M7 grid
     - placement and a global route without the clock tree; the grid estimated on the frz-04 database
     - not read
     -
     -
     - 0
     - not run
     - as frz-02
     - `ir-01 <ir-01.rst>`_
   * - grt-03
     - 83c6519 (frozen), working tree after 256dbcf
     - placement, clock tree and global route from the frz-04 floorplan with cell padding
     - +3.0 at global route
     -
     - +5.0
     - 0
     - not run
     - 269 hold buffers at global route
     - `grt-03 <grt-03.rst>`_
   * - eco-02
     - 83c6519 (frozen), working tree after 256dbcf
     - hold ECO on a copy of the routed frz-04; route converged, router crashed writing it back
     - not read
     - 
     - -5.5 before; +3.1 estimated after, unrouted
     - 
     - 0 in the router, not written
     - 25 delay cells added
     - `eco-02 <eco-02.rst>`_
   * - tx-01
     - 83c6519 (frozen), flow after 5e37c8a
     - clock tree from the frz-04 placement, twice (delay chosen before and after the last legalization)
     - not read
     -
     - transmit window hold margin 9.7 ps at SS (tree stage)
     -
     - not run
     - as frz-04
     - `tx-01 <tx-01.rst>`_
   * - eco-03
     - 83c6519 (frozen), working tree after eb46dbe
     - hold ECO on a copy of the routed frz-04, routed on a cut-down copy and merged, two rounds
     - -24.5 at SS (``tx_data1`` output setup, unchanged), stage extraction
     - -53.7 (unchanged)
     - -5.5 before, +3.1 after (stage's own FF timing)
     -
     - 0 in the router; no marker at the routed nets in the full block
     - 25 delay cells added, 52 nets routed
     - `eco-03 <eco-03.rst>`_
   * - rel-01
     - 8a3a3b9 (mode search, lane-buffer reset fix)
     - sign-off (SIGNOFF FAIL, 26 passed; slack and clocks failed)
     - +11.4
     -
     - -0.2 (one endpoint)
     - 0
     - 0 (router and sign-off)
     - 8,672 std cells, 3,371 macros
     - `rel-01 <rel-01.rst>`_
   * - grt-04
     - 8a3a3b9, flow of 01fa259
     - global-route stage on a copy of rel-01's tree database, leaf split and hold margin 5 or 8
     - -3.2 and -11.2 (single-corner check at global route)
     -
     - -3.3 and +0.96 (single-corner check at FF)
     - 0
     - not run
     - 509 and 1,993 hold buffers at global route
     - `grt-04 <grt-04.rst>`_
   * - rel-02
     - 01fa259 (layout); release run at 963095e
     - sign-off; SIGNOFF FAIL on the two stale pending rows only, then SIGNOFF PASS with the release bars
     - +10.1
     -
     - +0.74
     - 0
     - 0 (router and sign-off)
     - 8,784 std cells, 3,371 macros
     - `rel-02 <rel-02.rst>`_
   * - eob-01
     - 92bfc58 (burst-end fix), flow of 6357b56
     - detailed route clean; sign-off stopped part-way with the machine
     - -2.2 at global route (flow's own view); sign-off slack not reached
     -
     - not reached
     - 0
     - 0 (router)
     - 55,480 cells at global route
     - `eob-01 <eob-01.rst>`_
   * - cts-05
     - 92bfc58, flow of 4c58857
     - clock tree with the balancing step and global route, on a copy of the placed block
     - +4.5 at global route (flow's own view)
     -
     - 8 ps margin repaired (2,096 buffers)
     - 0
     - not run
     - core_clk skew 50.6 ps at the tree
     - `cts-05 <cts-05.rst>`_
   * - eco-04
     - 92bfc58, flow of c2d1bd0
     - the hold ECO's timing sessions only, on a copy of the placed block
     -
     -
     - 14,390 shift endpoints below 3 ps, against 5,341 before the fix
     -
     -
     -
     - `eco-04 <eco-04.rst>`_
   * - rel-03
     - c2d1bd0 (burst-end fix, balancing step, hold ECO in make final)
     - detailed route clean; stopped in the hold ECO's merge check, three rounds
     - +4.5 at global route (flow's own view)
     -
     - -16.5 at FF before the ECO (stage's own timing)
     - 0
     - 0 (router)
     - 48,504 cells at synthesis
     - `rel-03 <rel-03.rst>`_
   * - eco-05
     - c2d1bd0's build (rel-03), flow of bf2f57c and then 2c487da
     - hold ECO, finishing, GDS; sign-off slack, drc, lvs and clocks on a copy
     - +11.0 (sign-off)
     -
     - -4.4 with one cell a pin; +2.5 (SS) and +3.1 (FF) with the sized chains
     - 0
     - 0 (sign-off drc)
     - 19 delay cells added, 32 nets routed
     - `eco-05 <eco-05.rst>`_
   * - rel-04
     - bf2f57c
     - stopped by hand at global route, once eco-05 had shown the hold miss it would meet
     -
     -
     -
     -
     -
     -
     - see `rel-05 <rel-05.rst>`_
   * - rel-05
     - 2c487da (release 1.1)
     - sign-off, SIGNOFF PASS (28 passed) in its own record run, every own check passing
     - +11.0
     -
     - +2.51 (SS, transmit window); +3.12 at FF
     - 0
     - 0 (router and sign-off)
     - 8,749 std cells, 3,371 macros
     - `rel-05 <rel-05.rst>`_
   * - rel-06
     - db4b1af (release 1.1's block; burst_end and relock in the design's own bench)
     - sign-off, SIGNOFF PASS (28 passed) in its own record run and 29 in the release run; every own
       check passing; final database and netlist equal to rel-05's
     - +11.0
     -
     - +2.51 (SS, transmit window); +3.12 at FF
     - 0
     - 0 (router and sign-off)
     - 8,749 std cells, 3,371 macros
     - `rel-06 <rel-06.rst>`_
   * - pwr-01
     - release 1.1's RTL with eco/rf_clock_gates.patch (scripts of 0600b8a), on a copy of rel-06's
       final database
     - the power recovery ECO through finishing and sign-off, SIGNOFF FAIL (25 passed; routing, DRC,
       LVS and record failed, equiv open); stage 1 merged by hand with its markers
     - +11.0
     -
     - +2.51 (SS, transmit window); +3.60 at FF
     - 0
     - 10 router markers (8 corner spacing, 2 shorts); 1 in the sampled sign-off DRC
     - 8,756 std cells, 3,371 macros
     - `pwr-01 <pwr-01.rst>`_
   * - rel-07
     - ba5dd6d (release 1.2's ECO, stage 1 on the whole block), from a fresh clone; trials beside it at
       c080f40 and a09631a on a rebuild of release 1.1
     - release 1.1's layout rebuilt (same SHA-256 as a second rebuild, picture equal to rel-05's);
       stopped in the ECO's stage 1 by DRT-1231 in the router's second pass; no sign-off
     - not read
     -
     - not read
     - 
     - 1,120 router markers after the first pass (stopped)
     - 
     - `rel-07 <rel-07.rst>`_
   * - rel-08
     - 63404ce, from a fresh clone; trials beside it at 2d81acd and 63404ce on a rebuild of release 1.1
     - release 1.1's layout rebuilt (same SHA-256 as rel-07's), stage 1 and the swap done; stopped in
       the transmit window step by a stop of the machine, which ended every run; no sign-off
     - not read
     -
     - not read
     -
     -
     -
     - `rel-09 <rel-09.rst>`_ (same record)
   * - rel-09
     - 63404ce (release 1.2's ECO: stage 1 routed inside release 1.1's guides, slew guard, transmit
       window step), from a fresh clone on a new machine
     - release 1.1's layout rebuilt, the ECO through finishing and ``make signoff``: SIGNOFF OPEN, 27 passed, equiv open on its tool row;
       ``--release``: SIGNOFF FAIL on equiv (not signed off)
     - +12.1 (setup, lane 1 transmit window)
     -
     - +7.4 (SS, transmit window); +5.34 at FF
     - 0
     - 0 (router and sign-off)
     - 8,756 std cells, 3,371 macros
     - `rel-09 <rel-09.rst>`_
   * - rel-10
     - 34f0761 (rel-09's ECO with the patched RTL resynthesised in release 1.1's ABC order), from a
       fresh clone
     - release 1.1's layout and the ECO rebuilt with rel-09's SHA-256 at every stage, ``make signoff``:
       SIGNOFF PASS, 28 passed; ``--release``: SIGNOFF PASS, 30 passed (signed off)
     - +12.1 (setup, lane 1 transmit window)
     -
     - +7.4 (SS, transmit window); +5.34 at FF
     - 0
     - 0 (router and sign-off)
     - 8,756 std cells, 3,371 macros
     - `rel-10 <rel-10.rst>`_
   * - fix-01
     - 3998da0 (release 1.3's first cut, FR-1 to FR-3), on a copy of rel-10's build
     - release 1.3's ECO on release 1.2's final database, sign-off on a copy: SIGNOFF FAIL, 25 passed
       (crossings, frozen, lvs, electrical, record); equiv, rtl, gatesim, DRC and goals passed;
       174 nets rerouted
     - +12.1 (setup, lane 1 transmit window)
     -
     - +5.72 at FF
     - 0
     - 0 (router and sign-off)
     - 8,762 std cells, 3,371 macros
     - `fix-01 <fix-01.rst>`_
   * - fix-02
     - b20cc0f (FR-1 to FR-4, finding runs), on a copy of rel-10's build
     - release 1.3's ECO, ``signoff run signoff/padl_eco_fix.toml``: SIGNOFF FAIL, 27 passed
       (electrical: 128 slews over, goals: setup and hold); own checks passed; 634 nets rerouted
     - +8.9 (stripe state to lane write data)
     -
     - +4.42 at FF (a scan input)
     - 0
     - 0 (router and sign-off)
     - 8,770 std cells, 3,371 macros
     - `fix-02 <fix-02.rst>`_
   * - fix-03
     - 9372bb6 (fix-02 with the slew guard on tapped nets), on a copy of rel-10's build
     - release 1.3's ECO, ``signoff run signoff/padl_eco_fix.toml``: electrical (1 slew over) and the
       hold goal failed, 27 passed; own checks passed; 688 nets rerouted; picture ``fix-03-units.png``
     - +12.1 (setup, lane 1 transmit window)
     -
     - +4.43 at FF (a scan input)
     - 0
     - 0 (router and sign-off)
     - 8,776 std cells, 3,371 macros
     - `fix-03 <fix-03.rst>`_
   * - lay-01
     - d2a1fe4 (release 1.3's RTL folded into ``rtl/``), from a fresh clone
     - global route with no overflow; detailed route stopped (memory exhaustion beside simulation
       builds, then stopped for lay-02)
     - not read
     -
     - not read
     - 0
     - not run
     - not read
     - `lay-01 <lay-01.rst>`_
   * - lay-02
     - 6d5b848 (release 1.4's RTL, PF-1 to PF-7 mended), from a fresh worktree; sign-off at 238edf6
     - ``make final`` and ``make signoff``: SIGNOFF FAIL, 26 passed (electrical: 37 slews over at FF on
       two fanout-100 nets, 331.4 ps against 320)
     - +11.9 (SS)
     -
     - +6.26 at FF
     - 0
     - 0 (router and sign-off)
     - 8,827 std cells, 3,371 macros
     - `lay-02 <lay-02.rst>`_
   * - eco-06
     - 31d39f2 (hold ECO with slew buffers) on lay-02's routed block
     - hold and slew ECO (17 buffers, 26 delay cells, six route rounds), swap, finishing; ``signoff run
       --record``: 26 passed, electrical failed only on two stale pending rows; own checks passed;
       picture ``eco-06-units.png``
     - +11.4 (SS)
     -
     - +6.26 at FF
     - 0
     - 0 (router and sign-off)
     - 8,830 std cells, 3,371 macros
     - `eco-06 <eco-06.rst>`_
   * - rel-11
     - ad6baf2 (a fresh clone), on eco-06's build
     - rebuild from an empty folder ended in detailed route (memory exhaustion), matching lay-02 until then;
       ``signoff run --release`` on eco-06's build: SIGNOFF PASS, 29 passed (signed off)
     - +11.4 (SS)
     -
     - +6.26 at FF
     - 0
     - 0 (router and sign-off)
     - 8,830 std cells, 3,371 macros
     - `rel-11 <rel-11.rst>`_
   * - lay-03
     - 8afb8f2 (release 1.5's RTL, the resume), ``make final`` in a fresh clone with an empty build
       folder; sign-off at 53c7e93
     - ``make final`` (2 h 02 min, 10 threads): 8 hold cells, no slew buffer, swap of 16,775 cells;
       ``signoff run --record``: SIGNOFF PASS, 28 passed; picture ``lay-03-units.png``
     - +10.8 (SS)
     -
     - +5.08 at FF
     - 0
     - 0 (router)
     - 55,598 std cells, 12 macros
     - `lay-03 <lay-03.rst>`_
   * - lay-04
     - 025c13c (release 1.6's RTL, the tagged resume); first built with ``make final`` at 025c13c and
       the ECO at facf108, then rebuilt by ``make signoff`` in a fresh clone of ece69da with an empty
       build folder, the sign-off at 150376b
     - GDS (2 h 05 min on 10 threads), ``signoff run --record`` SIGNOFF PASS (28 passed, 50 min) and
       every own check passing, then ``--release`` SIGNOFF PASS (29 passed); the first build's
       ``make signoff`` had lost two compiles to the kernel's memory limit
     - +7.5 (SS)
     -
     - +4.09 at FF
     - 0
     - 0 (router)
     - 56,099 std cells, 12 macros
     - `lay-04 <lay-04.rst>`_
   * - vts-01
     - as lay-04; ``flow/scripts/vt_setup.tcl`` on a copy of lay-04's final database
     - setup threshold ECO, two cells LVT to SLVT, no cell moved and no wire changed; ``signoff run
       --only slack,electrical,clocks,corners,parasitics`` passed; no GDS, DRC or LVS
     - +19.0 (SS); block +13.6 at ``tx_data0[4]``
     -
     - +4.09 at FF
     - unchanged
     - not run
     - 56,099 std cells, 12 macros
     - `vts-01 <vts-01.rst>`_
   * - lay-05
     - as lay-04; ``make signoff`` in a fresh clone of 0b2ceb2 on a copy of lay-04's build
     - the setup step (two cells LVT to SLVT) and finishing, ``signoff run --record`` SIGNOFF PASS (28
       passed) and every own check passing, then ``--release`` SIGNOFF PASS (29 passed); not from an
       empty build folder
     - +13.6 (SS, ``tx_data0[4]``); +19.0 at ``_81409_/ENA``
     -
     - +4.09 at FF
     - 0
     - 0
     - 56,099 std cells, 12 macros
     - `lay-05 <lay-05.rst>`_

Probes
------

Runs that change no layout and answer one question:

- `drt-03 <drt-03.rst>`_: the router on release 1.1's routed databases with nothing changed
  (``scripts/drt_reload_probe.tcl``, rel-09's rebuild of release 1.1): 1,101 metal-spacing markers in
  its first pass on the final database, 1,453 on the route stage's own output.
- `drt-04 <drt-04.rst>`_: the cause of those markers (tapered non-default-rule clock wires read back
  at double spacing) and whole-block trials of routing only changed nets on release 1.2's final
  database: 0 violations, 21 to 63 nets rerouted, no clock net moved.

Testbench runs
--------------

Runs of the testbench alone, outside the flow:

- `relock-01 <relock-01.rst>`_: the relock case against mutant 27, in an extra bench (working tree
  after a380073).
- `burst-end-01 <burst-end-01.rst>`_: the burst_end case on the release 1.0 RTL, failing all six
  scenarios (RTL of 963095e, bench of c26be6d).
- `tb-01 <tb-01.rst>`_: burst_end and relock in the design's own bench (ee0594c), with gate-level runs
  on rel-05's netlists; mutants by the design's own bench 93.3% and 95.0%.

CI runs
-------

``.ci/run`` calls ``make ci``, which runs the sources' sign-off (lock, design, bench, coverage, mutants)
beside the flow through placement with its floorplan and scan check and the early sign-off, and from
6351e09 until 412fdaa also the ECO configuration's lock, design and bench on the patched sources. Times of
``make ci``:

.. list-table::
   :header-rows: 1

   * - commit
     - conditions
     - ``make ci``
   * - ad6baf2
     - a fresh clone with an empty build folder, an empty HOME and only PATH, FLOW_HOME and PYTHON_EXE
       in the environment, at nice 19 beside rel-11's sign-off
     - 3,406 s. ``.ci/run`` passed
   * - 238edf6
     - a fresh clone with an empty build folder and an empty HOME, beside lay-02's sign-off
     - 3,043 s. ``.ci/run`` passed
   * - b20cc0f
     - a fresh clone with an empty build folder, an empty HOME and only PATH, FLOW_HOME, PYTHON_EXE and
       PDK_ROOT in the environment, at nice 19 beside fix-02's sign-off and fix-03's route; the ECO part
       now runs release 1.3's configuration with the finding runs
     - 820 s. ``.ci/run`` passed
   * - 34f0761
     - a fresh clone with an empty build folder, an empty HOME and only PATH, FLOW_HOME, PYTHON_EXE and
       PDK_ROOT in the environment, at nice 19 beside rel-10's placement and routing on ten threads
     - 599 s. ``.ci/run`` passed
   * - d2c96b6
     - a fresh clone with an empty build folder, an empty HOME and only PATH, FLOW_HOME and PYTHON_EXE
       in the environment, on an otherwise idle machine after rel-09
     - 560 s. ``.ci/run`` passed; the sources' part (mutants) ended last
   * - 63404ce
     - a fresh clone with an empty build folder, an empty HOME and only PATH, FLOW_HOME and PYTHON_EXE
       in the environment, at nice 19 beside rel-08's detailed routing on ten threads
     - 1,694 s. ``.ci/run`` passed; the sources' mutant check ended last
   * - 6351e09
     - a fresh clone with an empty build folder, an empty HOME and only PATH, FLOW_HOME and PYTHON_EXE
       in the environment; a routing trial shared the machine for the first minute
     - 915 s. ``.ci/run`` passed
   * - bf5e9dd
     - a fresh clone with an empty build folder, an empty HOME and only PATH, FLOW_HOME and PYTHON_EXE
       in the environment, no other run on the machine
     - 746 s (12.4 minutes). ``.ci/run`` passed, and the sources' half ended with its mutant check
       742 s after its start.
   * - d9a4f11
     - a fresh clone with an empty build folder and HOME
     - 880 s
   * - eec7ed6
     - the machine loaded with a routing run and other work
     - 1,386 s
   * - before 6de1dc1
     - the two halves one after the other
     - 1,582 s
