fix-03: release 1.3's ECO with the slew guard on tapped nets
============================================================

fix-02's code with one change in ``flow/scripts/eco_fix.tcl`` (commit 9372bb6): a database net that the
new gates tap is isolated by a buffer beside its driver when its slew at a new pin passes 200 ps at
placement, as well as when its setup slack is below 30 ps, and such a net gets a BUFx4. The patch file
was fix-02's, so only the edit, placement and route ran again (``make eco-fix-final NUM_CORES=5`` on the
copy of rel-10's build, 2026-12-23, 20:22 to 20:43 UTC), then ``signoff run signoff/padl_eco_fix.toml``
without ``--record`` and the own checks (20:44 to about 21:15 UTC)::

   [INFO FLW-0988] eco fix: eco_fix_isolate_27 isolates _15759_, -91.330719 ps of slack at _44865_/Y, 456.2 ps of slew at the new pins
   [INFO FLW-0988] eco fix: eco_fix_isolate_88 isolates _39925_, 473.035400 ps of slack at _74590_/Y, 288.1 ps of slew at the new pins
   [INFO FLW-0999] eco fix: 590 nets changed, 64 s
   [INFO DRT-0199]   Number of violations = 2194.   (then 54, 41, 0)
   [INFO FLW-1003] eco: 320 wires with a non-default rule kept, 0 moved by the router

No clock net outside the changed set moved this time (no FLW-1004). Sign-off ended
``SIGNOFF FAIL padl-eco-fix: 27 passed; failed: electrical, goals, record`` (record because the run
wrote no row): equiv (6 of 6), rtl (7 of 7), gatesim (24 of 24), the bench with the finding runs (19
of 19), coverage, mutants, crossings, frozen, DRC, LVS, routing, power and IR passed, with
``nets_rerouted`` 688, 291 cells added (the patch's 199 gates, 88 isolation buffers, the 4 new flops),
83 removed, none moved, and 46.18 mW at the workload. The own checks run beside it (scan shift, the
four-state runs, clock report and transmit skew, power ratio) passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (rel-10)
     - fix-02
     - fix-03
   * - worst setup, every mode and corner
     - +12.102 ps
     - +8.927 ps
     - +12.102 ps (lane 1 transmit window, as release 1.2)
   * - worst hold, every mode and corner
     - +5.336 ps
     - +4.420 ps
     - +4.430 ps at FF, ``rd_data0[63]`` to ``wr_data[25]/SI`` in the receive buffer
   * - slew over 320 ps at SS
     - 0
     - 128 pins
     - 1 pin, ``eco_fix_154/A`` 352 ps
   * - ``nets_rerouted`` (at most 2,000)
     - 16,394
     - 634
     - 688

Hold
----

The worst hold path is release 1.2's path into the same scan input, which read +8.04 ps in rel-10 and
+7.14 ps in fix-01. Its launch clock arrives 1.4 ps later than in rel-10 and its capture clock
(``clknet_3_7__leaf__44801_``, below the clock gate ``_81017_`` on ``clknet_leaf_6_clk_rx``) 4.8 ps
later. No cell of that branch changed, and the router moved no clock net in this run. The likely cause,
not confirmed, is coupling: while the clock nets' rule is lifted for the route, the changed nets may run
at single spacing beside the clock wires (drt-04, Weakness), and fix-02 and fix-03 route 534 and 590
nets against fix-01's 166. Not tried: a hold ECO on the routed database for that endpoint, and a route
that holds the changed nets off the clock wires without moving their neighbours.

Slew
----

``eco_fix_154``'s input A reads the isolation buffer ``eco_fix_isolate_27``, a BUFx4 beside the
driver of ``_15759_``, whose new wire to the gate is long. A buffer beside the far load, or a stronger
one, was not tried.
