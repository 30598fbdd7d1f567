fix-01: the functional ECO's first whole run, FR-1 to FR-3, on release 1.2's final database
============================================================================================

The first cut of release 1.3 (commit 3998da0, with ``eco/fixes/rtl.patch`` holding only the fixes of
FR-1 to FR-3 and no bench change) ran ``make eco-fix-final NUM_CORES=5`` on a copy of rel-10's build, whose
release 1.1 and release 1.2 databases carry rel-10's SHA-256. The ECO's final database, GDS and
resynthesis were then copied aside and sign-off ran on them with a scratch copy of
``signoff/padl_eco_fix.toml`` that named the copies (2026-12-23, 19:24 to 19:50 UTC)::

   signoff run <copy of padl_eco_fix.toml> --out <scratch folder>

The resynthesis in the changed mode kept release 1.1's mapping for all but the five fixed registers,
``eco_patch.py`` found exactly those five (``awready``, ``wready``, ``arready``, ``lat_run``,
``link_cut``) and built 60 gates for them, and the stage added 17 isolation buffers where a tapped net
had less than 30 ps of setup slack, took out the 8 gates that the change freed and routed 166 nets::

   eco patch: changed registers: 5
   eco patch: new cells: 60 (... 21 INVx1_ASAP7_75t_R ...)
   eco patch: freed cells: 8 (2 AND2x2_ASAP7_75t_R, 2 AND3x1_ASAP7_75t_R, 1 AO21x1_ASAP7_75t_R, ...)
   [INFO FLW-0999] eco fix: 166 nets changed, 62 s
   [INFO DRT-0199]   Number of violations = 511.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1003] eco: 320 wires with a non-default rule kept, 0 moved by the router
   eco patch: changed registers: 0          (the stage's own check of its netlist)

Sign-off ended ``SIGNOFF FAIL padl-eco-fix: 25 passed; failed: crossings, frozen, lvs, electrical,
record``. What passed matters as much: equiv proved every register (6 of 6 items, 606 s), rtl, gatesim
(24 of 24), the bench, DRC, routing and slack passed, and the goals held::

   PASS  goals        7 of 7 items passed
   figures: ... power_mw=46.142 setup_slack_ns=0.012102 hold_slack_ns=0.005718 ...
   cells_added 77, cells_removed 8, cells_moved 0, nets_rerouted 174

Causes and fixes
----------------

* lvs, ``wells: 20653 n-wells reach no tap (fill every row)``: the database had no filler or decap
  left. The stage placed fillers after legalizing the new gates, the route took them out again, and the
  filler placement after the route placed none (``DPL-0001 Placed 0 filler instances``), because the
  placer's grid still held the fillers taken out since it was last read. ``eco_route_changed.tcl`` now
  reads the grid again by a detailed placement with every cell locked before it fills, and stops if
  fewer than half the fillers come back.
* electrical, ``slew/func/SS: worst eco_fix_2/B 0.3304 ns (at most 0.32)``: a new gate read
  ``scan_mode`` at its port, whose slew is the input budget's. ``eco_patch.py`` now taps a port through
  its input buffers.
* frozen, ``frozen.except names that match no change: eco_fix_*``: added cells are no change to the
  placement. The pattern is gone; the removed gates and the new synchronizers stand under except.
* crossings: the configuration already named the lane resets' synchronizers of FR-4, which this cut did
  not hold.
* record: the configuration had no row in runs/signoff.csv yet.

Not run here: the own checks (scan shift, four-state, clock report, power ratio, views, margins).
