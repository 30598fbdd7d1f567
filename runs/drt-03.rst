drt-03: the router on release 1.1's routed databases, with nothing changed
==========================================================================

Stage 1 of the power ECO routes every signal net again inside release 1.1's guides, where the ECO asks
for the changed nets alone. Each whole-block route that kept release 1.1's wires (rel-07's record) ended
its first pass with about 1,100 metal-spacing markers, 473 on M1 and about 625 on M2, and no later pass
mended them. This probe asks whether the gates cause them.

``scripts/drt_reload_probe.tcl`` loads a routed database, reads release 1.1's ``route.guide`` (55,359
nets with guides), optionally takes the fillers out as stage 1 does, and runs ``detailed_route`` with no
edit. The databases are rel-09's rebuild of release 1.1 (``build/padl/results/asap7/padl/base``, whose
SHA-256 equal rel-07's and rel-08's), three runs side by side on five threads each, 2026-12-23 shortly after
06:00 UTC, OpenROAD 26Q2 of this machine::

   T=5 DB=<database> GUIDE=<base>/route.guide RMFILL=<0|1> OUT=<folder> openroad -exit -no_init scripts/drt_reload_probe.tcl

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - database
     - fillers
     - the router's first pass (``DRT-0199``)
   * - ``6_final.odb`` (release 1.1's final layout)
     - taken out
     - 1,101 violations: metal spacing, 473 on M1, 625 on M2, one each on M3, M4 and M5; 21 min 33 s,
       18.4 GB
   * - ``5_2_route.odb`` (the route stage's own output, before the hold ECO and fill)
     - none
     - 1,453 violations: metal spacing, 828 on M1, 625 on M2; 21 min 34 s, 18.0 GB
   * - ``6_final.odb``
     - kept
     - not finished: at 10% of the first pass after about 35 minutes, stopped to free its cores

A fourth run, the first again with the marker file written after each pass (``-drc_report_iter_step 1``,
09:00 to 09:34 beside rel-10's sign-off), read 1,101 after the first pass and 1,101 after the second:
the router mended none. Its markers, read from ``drc.rpt`` (all metal spacing):

.. list-table::
   :header-rows: 1

   * - between
     - markers
   * - a ``clknet_0_*`` net and a supply rail (VDD or VSS), on M1 and M2
     - 702
   * - another net and a supply rail, on M1 and M2
     - 283
   * - two signal nets (48 of them with a ``clknet_0_*`` net)
     - 116

The ``clknet_0_*`` nets are the clock trees' first-level nets. Release 1.1's final database holds 320
nets with a non-default rule (the tree's double spacing), 154 of them ``clknet_0_*`` (read from
``6_final.odb`` with ``getNonDefaultRule``). The same markers appear with no gate, no edit and no
changed net, and on the router's own output of the route stage as well. They come from the router
reading a routed database back, most of them at the rails beside the wires that carry the tree's
spacing rule, and not from the ECO's gates or from the hold ECO's merge. Release 1.1's layout passes
sign-off's DRC (rel-05, rel-09, rel-10), so whether the markers stand for real spacing faults is not
known. A stage 1 that keeps release 1.1's wires and routes only the changed nets cannot close with this
router as long as it marks them and cannot mend them; the guided reroute of every net stays. Not tried:
taking the non-default rule off those nets before the ECO's route, which would change their spacing.
