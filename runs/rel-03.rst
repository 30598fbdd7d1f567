rel-03: release run of commit c2d1bd0, stopped in the hold ECO
===============================================================

rel-03 is ``make signoff RUN=rel-03`` from a clean checkout of commit c2d1bd0 with an empty build folder,
on ten threads (``NUM_CORES``). It was the first release run with the core_clk balancing step (run
cts-05) and with the hold ECO in ``make final``. It stopped after 1 h 42 min, in the ECO, and reached
no sign-off.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 48,504 cells
   * - clock tree
     - as cts-05, to the same database: core_clk flops spread 45.5 ps, 2,972 hold buffers, 13 minutes
   * - global route
     - three register clock pins over 52 ps on the first route, one leaf split, none after; 2,096 hold
       buffers; no overflow; 14 minutes
   * - detailed route
     - 14,039, 1,286, 517, 17, 3, 3 and 0 violations in seven passes, 56 minutes, 22.1 GB
   * - hold ECO, timing at FF on the extracted block
     - 12 endpoints below 3 ps in func and the same 12 in shift, worst -16.5 ps at the scan inputs of
       ``u_clock_reset.u_lock_sync.sync_meta[3]`` and ``[1]`` and ``sync_out[3]`` and ``[1]``, paths
       from core_clk registers into scan inputs, timed in both modes
   * - hold ECO, route
     - 12 delay cells, 24 nets routed on the cut-down copy with no violation, in each of three rounds

What failed
-----------

Each round's merge check found the same five markers, all on one routed net alone, and named no other net
to route, so the three rounds repeated one another and ``make final`` stopped::

   [WARNING FLW-0985] eco: 5 violations at the routed nets in 8 areas, 0 more nets to route
   violation type: Metal Spacing net:_00808_   bbox = (83.8080, 103.4750) - (83.8320, 103.4770) on Layer M5

The markers sit in the 2 nm between the M5 pads of a VIA45 and a VIA56 stacked 52 nm apart on net
``_00808_``. The merged block's DEF holds the M5 wire between the two vias, so the layer is continuous
there. On the routed block before the ECO, the same checker (``drt::check_drc`` on a box of 25 by 30 um
around the spot) reported 49 markers on wires that the router had finished clean, 47 of them with one net
as their only source. Commit bf2f57c leaves single-source markers out of the merge check, since the route
on the copy has already checked each net's own shapes and the check is there for the held wiring.

The worst hold endpoints are scan paths between core_clk registers of the receive buffer's gated branch
and the always-on lock synchronizer. At FF the capture clock reaches ``sync_meta[3]`` 69 ps after the
launch clock, 42 ps of it on one long always-on clock net (``clkbuf_1_0_0_core_clk_regs`` to
``clkbuf_leaf_10_core_clk_regs``, 128 ps of slew at the leaf buffer). The global-route stage had left
these paths above its 8 ps margin with its estimate of that net, so only the ECO sees them.

Not reached: finishing, GDS, sign-off and the own checks. The continuation of this build with the fixed
ECO, and the clean release run of bf2f57c (rel-04), follow.
