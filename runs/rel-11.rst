rel-11: release 1.4's release run
=================================

The run began on 2026-12-24 at 15:22 UTC as ``make route NUM_CORES=6`` in a fresh clone of 4f6f4cb with
an empty build folder, to rebuild release 1.4's layout from the RTL. Up to routing its inputs equal
lay-02's, and so did its results: ``1_2_yosys.v``, ``3_place.odb`` and ``4_cts.odb`` had lay-02's
checksums, global route reported the same wire length (453,668 um) and 2,122 hold buffers, and the
detailed route's passes read (13,913, 1,259 and 598 markers) were lay-02's. The clone then moved to
31d39f2, with the slew ECO, for the stages after routing.

At 1 h 33 min, in its last passes, the kernel ended the detailed route (signal 9, 20.5 GB at its peak)
while eco-06's sign-off ran beside it; the protection that raises simulation builds in the kernel's
choice had not been started. A second start was stopped at its first pass to keep eco-06's sign-off
from the same fate, and the rebuild was not repeated.

The release sign-off then ran in the same clone at ad6baf2 (eco-06's recorded figures added), with its
build folder linked to eco-06's, from 18:34 UTC: ``signoff run signoff/padl.toml --release --out
build/signoff/release``.

It ended ``SIGNOFF PASS padl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
after 45 minutes, beside CI in another clone. lock compared the project with the locked limits, and
record found all 23 figures within 2% of eco-06's: the same 46.585 mW, +11.36 ps of setup, +6.26 ps of
hold and 48,556 synthesised cells::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 132 s
   PASS  slack        42 of 42 items passed, 138 s
   PASS  bench        19 of 19 items passed, 1084 s
   PASS  mutants      2 of 2 items passed, 1459 s
   PASS  gatesim      24 of 24 items passed, 2679 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS padl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks were run on the same build in eco-06, not again here. Release 1.4 is signed off on this
run; what it lacks is a rebuild of the layout from an empty build folder.
