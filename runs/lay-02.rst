lay-02: release 1.4's layout, the first run with the port faults mended
=======================================================================

``make final NUM_CORES=6`` in a clean worktree of 6d5b848 with an empty build folder, 2026-12-24 from
07:26 UTC, then ``make signoff`` at 238edf6 (the same RTL, flow and Makefile, with the bench's new
follow-on tests) on that build. Global route had no overflow, detailed route ended with 0 markers
(13,913, 1,259, 598, 18, then 3, 2, 2, 0), the hold ECO placed 26 delay cells in two rounds, and the
transmit window step left lane 0 at 7.50 / 13.24 ps and lane 1 at 9.21 / 12.50 ps (hold / setup) at SS.

Sign-off ended ``SIGNOFF FAIL padl (not signed off): 26 passed; failed: electrical``. Slack (42 of 42),
clocks, power and IR, DRC, LVS, routing, equiv, rtl, gatesim (24 of 24), the bench (19 of 19), coverage,
mutants and goals passed. electrical failed on 37 pins at FF only, in func and shift::

   _47828_/A1    0.320000    0.331439   -0.011439 (VIOLATED)

The pins sit on two fanout-100 nets of the receive core (``net5643`` from ``place5644`` and ``net5580``
from ``place5581``, both BUFx10 LVT). An SLVT swap of the two drivers, tried at FF with sign-off's
parasitics, gave 328.7 ps, so the nets need splitting by an ECO on the routed block; that is not made.
Of the own checks only rf-clocks is known to have passed; the others were not read before the stop.
