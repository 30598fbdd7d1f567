drt-04: routing only the changed nets of an ECO on release 1.2's final database
==============================================================================

Release 1.3 edits a few gates on release 1.2's final database, and sign-off's ``nets_rerouted`` (nets
whose wires differ from the start database) may not exceed 2,000. Release 1.2 routed every signal net
again (16,394 nets differ), because each whole-block route that kept the old wires ended its first pass
with about 1,100 metal-spacing markers that no later pass mended (drt-03, rel-07). This record finds the
cause of those markers and the route that ``flow/scripts/eco_route_changed.tcl`` now makes.

Every run below is a whole-block detailed route of
release 1.2's ``6_final.odb`` (rel-10's build) with OpenROAD
26Q2 of this machine, five threads (``set_thread_count 5``), fillers taken out, and release 1.1's
``route.guide`` read back without its one net that release 1.2 removed (``clkdelay_mem_0_net``, which
stops ``read_guides`` with GRT-0234). Two runs at most shared the machine, on 2026-12-23 between 16:26
and 18:50 UTC. A route with no guides at all stops at once with ``[ERROR DRT-0626] Guide loading
failed``.

Cause of the markers
--------------------

Release 1.2 holds 320 nets with a non-default rule, all clock nets: the tree's ``CTS_NDR_*`` rules, which
keep the widths of the layers and double their spacing (36 nm on M1 to M3, 48 nm on M4 and M5, 64 nm on
M6 and M7). When the router draws such a net it tapers it at the pins: the path into a pin is drawn with
the default rule, so it may sit at single spacing from a rail. The database keeps that distinction. A
path with the rule carries a rule mark in the wire (DEF writes it plain), and a tapered path has none
(DEF writes ``TAPER``). Of the 320 nets' shapes in release 1.2, 4,062 segments and 6,722 via shapes
carry the rule, while 499 segments and 5,006 via shapes are tapered.

The router's own database reader (``io::Parser::updateNetRouting`` in OpenROAD's drt) passes over the
rule mark and never sets the taper flag of a segment or via that it reads, while the net keeps its rule.
Every path of a clock net read back is therefore checked at double spacing, the tapered pin paths
included. The run with the rule kept and no edit (R1 below) marked 1,127 spacing faults, and every one
lies at a rule net's tapered metal:

.. list-table::
   :header-rows: 1

   * - markers (R1, release 1.2, no edit)
     - count
   * - a rule net against a supply rail
     - 1,007
   * - a rule net against a net without a rule
     - 53
   * - a rule net against its own cell's shapes, or alone
     - 67
   * - M2, touching only tapered segments or vias of the rule net
     - 639 of 639
   * - M1, at a clock buffer's or clock gate's pin of the rule net (164 on a tapered via's enclosure)
     - 488 of 488

Release 1.1 gave the same picture (drt-03's 1,101 markers: 473 on M1 and 625 on M2, all at tapered
shapes, with three on M3 to M5 against paths that carry the rule). No route can mend most of them: 324
of the M1 markers measure from the cell's own clock pin, whose distance to the rail the cell fixes, and
the rest from the via or segment that lands on such a pin. Sign-off's routing check says it holds rule nets to
the LEF's spacing, not to the rule's, and the DRC deck knows no rule, so the markers belong to the router
alone.

Method
------

``eco_route_changed.tcl`` runs in the ECO's own session after the edits:

#. Fillers out, release 1.1's guides read for the nets still in the block, the global-route stage's layer
   adjustments, ``global_route -start_incremental``.
#. Each changed net is made anew under its own name without its wire, then ``global_route
   -end_incremental``. The incremental global route gives no guide to a net whose pins did not change, so
   a net whose wire alone was destroyed would otherwise keep none (or release 1.1's).
#. Every clock net outside the changed set loses its rule for this route. The router writes every
   wire back, and a net without its rule then loses the rule marks of all its paths, so each such wire
   is set aside and the route runs on a copy of it. The changed nets keep their own rule.
#. ``detailed_route`` with its default passes. A violation left stops the stage (FLW-1002).
#. The rules go back, and each set-aside wire goes back onto its net where the router left the same path
   (the same opcodes and data, rule marks aside). A rule wire that the router moved is kept as routed
   and named (FLW-1003), and so is any clock net outside the changed set whose wire changed
   (FLW-1004).

Trials
------

The realistic edit (a scratch script, not kept) takes 10 (or 30) signal nets of each
of ``u_tx_core.u_tx_link``, ``u_axi_slave`` and ``u_tx_core.u_tx_stripe``, none with a clock pin, a
clock-tree cell or a rule, destroys their wires, and puts 4 (or 5) ``AND2x2_ASAP7_75t_R`` on loads of one
of them, placed with every old cell locked. Each trial was::

   T=5 DB=<release 1.2 6_final.odb> EDIT=edit_trial.tcl SCRIPT=eco_route_changed.tcl \
     ECO_ROUTE_GUIDES=<release 1.1 route.guide> openroad -exit -no_init run_trial.tcl

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - run
     - what
     - the router's passes (``DRT-0199``)
     - result
   * - R1
     - no edit, rules kept, two passes
     - 1,127 (M1 488, M2 639, all Metal Spacing), then 1,127; 22 min 34 s and 21 min 33 s, 19.6 GB
     - no pass mends them, as on release 1.1
   * - R2
     - no edit, the 320 rules taken off
     - 0 after the first pass; 7 min 57 s, 18.5 GB
     - no net's geometry differs, but the router wrote every wire back, and the rule nets lost their
       rule marks
   * - T1
     - 30 nets destroyed, 4 cells; rules off, put back on the nets only
     - 20, 0; 16 min for the whole script, 19.3 GB
     - 21 nets differ (own count), sign-off's ``nets_rerouted`` 339: the 21 and 318 clock nets whose
       paths all read ``TAPER``
   * - T2
     - 90 nets, 5 cells, as T1
     - 97, 4, 0; 15 min, 19.2 GB
     - 63 nets differ, all changed ones
   * - T3
     - T1's edit, the rule nets' wires set aside and put back
     - 20, 0; 16 min 8 s, 19.2 GB
     - 21 nets differ; ``nets_rerouted`` 21; no clock net differs
   * - T4
     - T2's edit, as T3
     - 97, 4, 0; 16 min 14 s, 19.2 GB
     - 63 nets differ; ``nets_rerouted`` 63; no clock net differs; sign-off's routing check passes
   * - T5
     - T3's edit and a new flop on ``clknet_leaf_20_clk_tx_regs``
     - 29, 0; 15 min 29 s, 19.2 GB
     - 22 nets differ, the leaf among them; ``nets_rerouted`` 22; no other clock net differs
   * - T6
     - T4's edit, the changed nets given a rule of double spacing for the route
     - 443, 165, 157, 4, 4, 0; 23 min 11 s, 19.4 GB
     - 191 nets differ: 97 outside the changed set, 5 of them clock leaf nets
   * - T7
     - T3's edit with the script as filed (clock check added)
     - 20, 0; 16 min 20 s (972 s in the script), 19.2 GB
     - 21 nets differ; ``nets_rerouted`` 21; no clock net differs, no FLW-1004

In every trial the changed nets were counted by a script that compares each net's merged wire segments,
vias and patches between the start and the result (scratch scripts, not kept; sign-off's figure is the one that counts). On
release 1.1 against release 1.2 it reads 16,395 nets against sign-off's 16,394. Where sign-off ran, the
two counts agree: 21, 63, 22 and 21. In T3 and T4, 13 and 32 of the changed nets came back with exactly their old
geometry, and no net outside the changed set changed. The frozen check ran with a scratch configuration
(release 1.2's ``6_final.odb`` as start, ``keep = ["placement"]``)::

   PASS  frozen       1 of 1 items passed, 55 s          (T3: cells_added 4, nets_rerouted 21)
   PASS  frozen       1 of 1 items passed, 56 s          (T4: cells_added 5, nets_rerouted 63)
   PASS  frozen       1 of 1 items passed, 63 s          (T5: cells_added 5, nets_rerouted 22)
   PASS  frozen       1 of 1 items passed, 61 s          (T7: cells_added 4, nets_rerouted 21)
   PASS  routing      5 of 5 items passed, 216 s         (T4)
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

A pass with nothing dirty changes no net's geometry (R2). The router nonetheless writes every wire back
from its own copy, which drops the rule marks of any net that has no rule at that moment. Release 1.2's
own stage-1 figure of 16,394 is therefore the full reroute and not a property of the router.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (guided reroute)
     - T7 (34 changed nets)
     - T4 (95 changed nets)
   * - ``nets_rerouted``
     - 16,394
     - 21
     - 63
   * - clock nets whose wires differ
     - 980
     - 0
     - 0
   * - violations after the route
     - 0
     - 0
     - 0
   * - detailed route, five threads
     - 95 min (rel-07's fresh trial)
     - 16 min
     - 16 min

Weakness
--------

While the kept clock wires have no rule, the router spaces the changed nets from them at the LEF's
single spacing. In T4 four of the 95 changed nets run at 24 nm beside a rule-carrying trunk path on M4 and
M5 (rule 48 nm) and at 32 nm on M6 (rule 64 nm), three places each. In T3 none did. This is no deck or
sign-off fault, but it gives up the tree's double spacing at those places. Giving the changed nets
double spacing of their own (T6) removed every such place, but the router then ripped up and laid again
97 neighbours, five clock leaf nets among them, so it was dropped.

A kept net that shares a marker with a changed net can be ripped up and laid again. No trial with the
filed script moved a net outside the changed set, and the script names any clock net that the router
moved (FLW-1004, checked by destroying a leaf's wire in place of the route).

What failed or went unchecked
-----------------------------

* Destroying the marked signal nets and routing them again was not run. It cannot work, because 1,007
  of R1's 1,127 markers have no signal net at all, only a clock net and a rail. The incremental global route
  was not the cause (drt-03, rel-07).
* R1's second pass and the trials ran two at a time. The router's counts depend on the thread count
  (rel-07), and the ECO stage's own thread count was not tried.
* DRC, LVS, antenna and timing were not run on any trial's database. The trial edits are not the ECO's
  logic: the AND2x2 cells tie both inputs to one net.
* A changed net that carries a rule keeps it, but no trial changed a rule net. A clock net with a rule
  that the router moves would leave its paths without the rule marks (FLW-1003 names it).
* 43 routed nets of release 1.2 have no guide in release 1.1's file (the 24 gated register-file clocks
  and 19 nets of the hold ECO), so unless they are changed they keep none. A later pass that rips one of
  them up would have no guide to route it in. No trial reached one.
