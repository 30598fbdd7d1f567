lay-04: release 1.6's layout, the tagged resume
===============================================

Release 1.5 ended a resume on any RESUME token of the peer, so with ``PACP_TIMEOUT`` below a round trip
a resume could end on a RESUME_ACK that answered the one before, and the peer then applied a change that
the block had dropped (PF-10 in the design review). The RTL of 025c13c gives each resume a tag, which
RESUME_REQ carries and RESUME_ACK returns, ends a resume only on its own answer or on a RESUME_REQ of a
new resume of the peer, and goes on with a resume after an INIT_REQ (specification, Failed handshake).
The change adds three tag registers, a valid flag and two comparators to the transmit link, a tag
output to the receive link and two inputs to the PACP unit's search count.

The run is ``make final`` (``NUM_CORES`` 10) in a fresh clone of 025c13c with an empty build folder,
2026-12-25 from 07:09 UTC. It reached the final database in 1 h 33 min. A sign-off of its layout
checks then failed on the clock-pin slew at TT, and the ECO stage was changed and run again on the same
routed block (below), in the same clone at facf108, in 38 min.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 2 min
     - 48,747 cells (lay-03: 48,659)
   * - floorplan to detailed placement
     - 5 min
     - the floorplan, pins and grid of release 1.5
   * - clock tree
     - 8 min
     - core_clk registers spread 69.9 ps, 3,719 hold buffers
   * - global route
     - 8 min
     - no overflow, 455,029 um, 2,068 hold buffers
   * - detailed route
     - 42 min
     - 14,078, 1,206, 551, 22 and 0 violations in the passes read, 21.6 GB peak
   * - hold and slew ECO, first run
     - 5 min
     - 3 hold delay cells, no net within 20 ps of the slew limit at either corner
   * - threshold-voltage swap, transmit window and finishing
     - 23 min
     - the first final database, at 08:42 UTC
   * - hold, slew and clock-leaf ECO, second run
     - 13 min
     - 3 hold delay cells, 3 clock leaves split, three route rounds, the last with no violation
   * - threshold-voltage swap and transmit window
     - 22 min
     - 17,283 cells to a higher threshold, one cell swapped for each lane
   * - finishing
     - 3 min
     - 56,099 standard cells, 12 macros

Clock-pin slew
--------------

``signoff run --only`` on the layout checks of the first final database failed one check::

   FAIL  clocks       32 of 34 items passed, 393 s
           fail slew/func/TT: 71.644 ps (at most 60), u_tx_core.u_tx_link.desc_start_mem[17][6]$_DFFE_PP_/CLK; 14 of 12319 pins over

The 14 pins sit on three leaves of the descriptor store's gated clocks (slots 16, 17 and 21), each a
BUFx12 driving 15 or 16 flops spread over about 18 by 40 um. The wire sets the slew there: with the
extracted wire held, a BUFx16f or BUFx24 in place of the leaf buffer read 69.2 and 68.4 ps. lay-03 had
49.8 ps at its worst clock pin, so the spread is a matter of where this placement put the slots' flops.

The hold and slew ECO now also reads every register clock pin at TT (``eco_slew.tcl``, typical corner)
and splits each leaf that comes within 5 ps of the 60 ps limit (``ECO_CLOCK_SLEW_MARGIN``). The loads
are halved across the wider side of their box, and the half farther from the leaf buffer moves to a
second buffer of the same kind at its centre, fed from the same net, so the depth of the tree does not
change. The second run split the three leaves (8, 8 and 7 of 16, 16 and 15 loads) and routed them with
the three hold cells in three rounds::

   [INFO FLW-0966] eco: 3 clock leaves over 55.0 ps of slew at the typical corner
   [INFO FLW-0969] eco: clock leaf clknet_1_0__leaf__44978_ at up to 72.360764 ps, 8 of 16 loads moved to eco_clock_1
   [INFO FLW-0986] eco: no violation at the routed nets, 4 areas checked

The same layout checks on the new final database passed, with 51.2 ps at the worst clock pin. The own
clock report reads 333.8 ps of insertion and 78.1 ps of skew on core_clk (334.4 and 78.7 ps before
the split), inside the 350 and 80 ps limits with 1.9 ps left on the skew.

Setup
-----

The worst setup path at SS is the input budget of ``net_tx_sof`` into the enable of the transmit
branch's clock gate ``_81409_``, twelve cells deep, at +7.5 ps. The gate's clock pin sits 124 ps ahead
of the reference register that sets the input's arrival. The flow repairs setup to zero margin and the
swap keeps at least 30 ps or the slack before it, so no stage reached for the +11.0 ps of release 1.1
that the targets table asks for. The run has no stage that lowers thresholds for setup, and none was
tried.
