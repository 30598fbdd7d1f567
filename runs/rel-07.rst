rel-07: release 1.2's run, stopped in the gates' routing, and the routing trials around it
=========================================================================================

rel-07 is ``make signoff RUN=rel-07 NUM_CORES=10`` from a fresh clone of commit ba5dd6d with an empty
build folder, started 16:46 UTC on 2026-12-22. It rebuilt release 1.1's layout and stopped at 18:59
(2 h 13 min) in stage 1 of the ECO, the gates' routing on the whole block, so no sign-off ran. The
trials named below ran beside it on a rebuild of release 1.1's layout in the development checkout.

Release 1.1 rebuilt
-------------------

``make final`` at e5856a4 (the development rebuild, ten threads) and rel-07's own base stages gave
results of the same SHA-256::

   c7f51a5e120395bedcba120cd5dc1cb9228d1c87572b4084fac5bc35bd5ef697  1_2_yosys.v
   2402034767e34c6dbb69dfdb0aa8a95c67154f3eb70ed30f458dcad2505419e3  3_place.odb
   385fea80f905ddeb477cb3f12c440556a2c7e57b509155b64dedc914e6352248  4_cts.odb
   c5552f0737df1ab1829e7944d671efb594b708a92bcd33e875488b33b4a5c97e  5_route.odb
   c5552f0737df1ab1829e7944d671efb594b708a92bcd33e875488b33b4a5c97e  6_final.odb
   b55584bb18e3507391a68e847e27a451073e21b9a9e43618f28913e8cf28a746  6_final.v
   3b863a01cbc53211d8b6f588de64d5df964cf287b1fedc0daa7f865d52149d4f  route.guide

rel-06's own hash values were not kept (its record says only that they equalled rel-05's), so the rebuild
is compared through what was committed:

* ``make picture`` on the rebuilt final database drew a PNG byte for byte equal to runs/rel-05-units.png
  (SHA-256 71f81d9d…5c5213 for both).
* Detailed routing went through the same seven passes as rel-06 (14,039, 1,286, 517, 17, 3, 3 and 0
  violations), and the hold ECO through the same two rounds (19 delay cells at 12 endpoints, one
  marker after the first merge, none after the second).
* ``make power-ratio`` on the rebuilt database gave standard-cell leakage at SS of 1.395 mW (idle) and
  1.128 mW (workload) and an idle ratio of 11.7%, the figures that pwr-01 read on rel-06's build.

The flow's stages took 69 min on ten threads in the development rebuild (detailed routing 46 min) with a
five-thread job beside it.

Stage 1 routing
---------------

pwr-01 left the gates' routing open: the hold ECO's cut-down copy holds other wires as special wiring,
against which the router applies no corner spacing. Stage 1 now has a mode switch, ``ECO_RF_ROUTE``:

``block``
   The edit as before, then the router on the whole block. The final database keeps no guides (the hold
   ECO's merge clears them), so the route stage's own ``route.guide`` is read back; every wire of the
   release lies inside it. The incremental global route gives guides to the changed nets; a net whose
   guides miss a pin (those of the hold ECO) is made anew under its name and routed again, because the
   incremental global route knows only the nets of the guides it read and the nets made since.
``fresh``
   The edit as before, then every signal wire removed and the whole block routed globally and in
   detail again.
``cut``
   pwr-01's rounds on the cut-down copy.

What each did:

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - try
     - where
     - result
   * - block, first
     - development rebuild, five threads
     - stopped by its own check: 19 nets of the hold ECO had no guide after the incremental global
       route (FLW-0965), although their wires had been removed and a pin taken off and put back
   * - block, second
     - development rebuild, five threads
     - 78 changed nets and 23 nets with stale guides; the router's first pass ended at 1,577
       violations, spread over the block, and its second was at 1,228 at 90% when it was stopped to
       free the cores
   * - fresh, first
     - development rebuild, five threads
     - wrong: the full global route ran before the wires were removed and gave guides to the 78
       changed nets alone, so the router routed only those and ended clean with the rest unrouted.
       Commit c080f40 removes the wires first
   * - block, in rel-07
     - release run, ten threads
     - first pass 1,120 violations, of which 473 M1 and 625 M2 metal-spacing markers at cell pins;
       the second pass held 1,118 and stopped with ``[ERROR DRT-1231] Pin
       u_tx_lane0.u_lane_buffer.u_fifo.storage[7][13]$_DFFE_PP_/SE does not have access point``, a
       pin that the ECO did not touch
   * - fresh, second
     - development rebuild, five threads
     - routed clean in seven passes (13,729, 1,187, 510, 7, 2, 2 and 0 violations, against release
       1.1's 14,039, 1,286, 517, 17, 3, 3 and 0), 95 min on five threads beside other jobs; every signal
       net is rerouted. The script then stopped on a Tcl error after writing its database, because
       the script file was edited (commit a09631a) while the run read it; the database and SDC were
       complete (fillers placed, written)
   * - block, third
     - development rebuild, ten threads (a09631a)
     - no pin left without an access point (FLW-0971: 0 nets), yet the first pass ended at 1,595
       violations with the same 473 M1 and 630 M2 metal-spacing markers; the second was at 1,595
       at 20% when it was stopped. Making the access points anew does not remove those markers

The markers at pins and the stop on an untouched flop's pin pointed at pin access. The router takes the
access points stored in the final database for the start cells and makes new ones only for the gates.
On release 1.1's final database 2,558 pins read no preferred access point. With every access point
cleared and ``pin_access`` run again, 2,520 do, all of them register-file pins, whose access the router
keeps elsewhere: every standard-cell pin of a net with two or more pins then has one. Commit a09631a makes the block mode do that before the
router, as the hold ECO's cut-down route already does, and routes again any net with a cell pin still
without an access point. The third block trial shows that this is not the cause of the markers: the
same 473 M1 and about 630 M2 spacing markers came back in every whole-block route that kept release 1.1's
wires (1,577, 1,120 and 1,595 after the first pass, at five and ten threads), and no pass mended them.
Their cause is not found. The full reroute is the only whole-block mode that closed, so ``make
eco-gates`` now runs ``ECO_RF_ROUTE=fresh`` unless told otherwise.

Sign-off of the full reroute (development)
------------------------------------------

On the fresh trial's database, ``make eco-final NUM_CORES=4`` (the swap, 16,965 cells, its frozen
check passing, then finishing and GDS) and ``signoff run signoff/padl_eco.toml`` (no ``--record``, 53
min) ended::

   SIGNOFF FAIL padl-eco (not signed off): 26 passed; failed: electrical, goals, record; open: equiv;
   not applicable: antenna, rebuilt, levels, faults

Routing, DRC (44 of 220 windows, as sign-off samples them) and LVS pass, where pwr-01's hand-merged
route failed all three. The rest:

* goals: ``hold_slack_ns`` 0.002118 against at least 0.00251. The worst hold is lane 0's transmit
  window, ``u_tx_lane0.launch[13]`` to ``tx_data0[13]`` at SS in func, +2.12 ps against release 1.1's
  +2.51: the full reroute moved lane 0's output wiring. Setup +11.16 ps (goal 11.0) and power 46.1 mW
  at TT (goal 60) pass. Hold on register paths reads +6.03 ps at FF (release 1.1: +3.12).
* electrical: slew 0.3247 ns at ``_60512_/D`` and 0.3215 ns at ``_60511_/Y`` against 0.32, in both modes
  at SS.
* equiv: open on the pending tool row, the same 12 CRC registers undecided (retried, as the notice
  asked; signoff 1.6d gives the same). ``scripts/equiv_rest.sh`` was not run on this miter.
* record: not a ``--record`` run.
* Static IR drop 1.14%, leakage 1.65 mW at TT in sign-off's own figure; the own checks (clock report,
  scan shift, power ratio, xcheck, views, margins, picture, rf-clocks) were not run on this database.

So the full reroute closes the layout but spends 0.39 ps of the transmit hold margin that the ECO may
not spend, and two slews. Keeping lane 0's transmit wires (or the whole lane) out of the reroute, and a
size-up of ``_60511_``, are the fixes to try next; neither was tried.

What failed or went unchecked
-----------------------------

* rel-07 ended in stage 1, so the ECO's swap, finishing, sign-off and own checks did not run in it, and
  release 1.2 is not made.
* The counts of the block mode's first passes are the router's own; sign-off ran only on the fresh
  trial's database.
* The second block trial and rel-07 differ in threads only, yet their first passes ended at 1,577 and
  1,120; the router's result depends on the thread count, so each figure belongs to its own run.
