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

Rebuild and sign-off
--------------------

The sign-off of that database never ended: in ``make signoff`` at 7453ade the kernel ended the
coverage and gate-level compiles of the bench for lack of memory, and the machine was then replaced,
with the build folder lost. The run was made again as ``make signoff NUM_CORES=10 RUN=lay-04`` in a
fresh clone of ece69da with an empty build folder, 2026-12-25 from 12:41 UTC. Its flow inputs equal
those of the first build with the ECO of facf108, and every figure below repeats the first build's.
While the layout ran, 7f67c64 and 150376b cut the bench's C++ from 123 MB to 24 MB (release notes), and
the clone took them before the sign-off began, so the sign-off ran at 150376b. Its layout is the same
at both commits.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 3 min
     - 48,735 cells
   * - floorplan to detailed placement
     - 6 min
     - 
   * - clock tree
     - 10 min
     - 3,719 hold buffers
   * - global route
     - 10 min
     - no overflow
   * - detailed route
     - 50 min
     - 0 violations, 22.4 GB peak, beside two bench builds
   * - hold, slew and clock-leaf ECO
     - 18 min
     - 3 hold delay cells, the same 3 clock leaves split, three route rounds
   * - threshold-voltage swap and transmit window
     - 26 min
     - 
   * - finishing
     - 3 min
     - 56,099 standard cells, 12 macros, at 14:46 UTC
   * - ``signoff run --record``
     - 50 min
     - SIGNOFF PASS
   * - own checks
     - 
     - every one passed (below)

The sign-off's last lines::

   figures: ... synth_cells=48735 die_area_um2=21646 core_area_um2=20988 cell_area_um2=8857.4
   wire_length_um=3.4928e+05 power_mw=46.693 period_ns=1 setup_slack_ns=0.007498 hold_slack_ns=0.004093 ...
   SIGNOFF PASS padl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench took 1,388 s, coverage 1,460 s and mutants 2,081 s from the start of the run, the checks
running side by side. Lines and branches are covered to 99.5% and 98.7%, and the design's own bench
catches 93.3% and 90.0% of the mutants (100% with the extra benches).

The own checks on the same database, from the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - clock report, core_clk
     - 333.8 ps insertion, 78.1 ps skew (350, 80)
     - pass
   * - clock report, aclk and lanes
     - at most 313.4 ps insertion, 39.0 ps skew
     - pass
   * - SLVT share
     - 4.2% of 56,099 cells (28%)
     - pass
   * - transmit window at SS, hold and setup margin
     - lane 0 5.4 and 13.6 ps, lane 1 7.2 and 15.2 ps
     - pass
   * - scan shift
     - 8 chains, 12,307 flops, no mismatch
     - pass
   * - idle over full standard-cell power at SS
     - 1.689 over 17.513 mW, 9.6% (15%)
     - pass
   * - standard-cell leakage at SS, idle and workload
     - 0.934 and 0.744 mW (release 1.1: 1.395 and 1.128)
     - 33.0% and 34.0% lower
   * - four-state reset check, RTL and netlist
     - no control output unknown in 2,000 cycles
     - pass
   * - hand-off views and their model check
     - every port within 3.0 ps of the block, or pessimistic
     - pass
   * - register-file port clocks, RTL and final netlist
     - edges only with an access, workload and idle runs
     - pass
   * - margins and picture
     - doc/margins.rst and runs/lay-04-units.png written from this run
     - done

Release run
-----------

``signoff run signoff/padl.toml --release`` ran on the same build in the same clone, with the recorded
figures of this run in runs/signoff.csv, from 16:05 to 17:08 UTC beside lay-05's sign-off, and ended::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS padl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutant check names the four mutants that the design's own bench lets through (the extra benches
catch them)::

   note: survivor 26 (all): rtl/padl_rx_core.v:301: u_rx_core.u_stream.busy stuck at 1 ...
   note: survivor 29 (all): rtl/padl_sram_128x64.v:30: u_tx_core.u_replay_buffer.read_select[7] stuck at 1 ...
   note: survivor 99 (control): rtl/padl_tx_link.v:727: '!sof_waiting' stuck at 0 ...
   note: survivor 100 (control): rtl/padl_rx_stream.v:247: u_rx_core.u_stream.bf_valid stuck at 1 ...

The rtl check compared 39,131 of 39,154 points by proof and the other 23, in the receive link's second
word decode, over 20,000 random cycles.

