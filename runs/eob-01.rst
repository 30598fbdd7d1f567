eob-01: the burst-end fix through the released flow, to detailed routing
=========================================================================

eob-01 built the RTL of the burst-end fix (commit 92bfc58 and the testbench commits after it) with the
flow of release 1.0, unchanged but for the router's per-pass marker reports (9b8354d): ``make route``
with eight threads (``NUM_CORES=8``) from an empty build folder, then ``make final`` without the hold ECO
and ``signoff run signoff/padl.toml --record`` with the sources of 6357b56, whose RTL, flow and
constraints are the build's. The machine stopped during the sign-off run, so the record below holds
only what had been read by then, and its database is gone.

Placement and global route against release 1.0
----------------------------------------------

These figures were read from the stage logs. The global-route figures were read after detailed routing
had already started (``make route`` runs on).

.. list-table::
   :header-rows: 1

   * - stage
     - eob-01
     - rel-02 (release 1.0)
   * - synthesis
     - 48,504 cells
     - 48,434 cells
   * - clock tree
     - 3,506 hold buffers, 17 minutes
     - 3,642 hold buffers, 14 minutes
   * - global route
     - 11 register clock pins over 52 ps at SS on the first route, three leaves split with five buffers,
       none over 52 ps after; 1,967 hold buffers; no overflow; setup repair ended at -2.2 ps in the
       flow's own view; 55,480 cells; 18 minutes
     - 21 pins, four leaves, seven buffers; 1,995 hold buffers; no overflow; 17 minutes
   * - detailed route
     - 13,429, 1,231, 495, 7 and 0 violations in five passes, 2 h 29 min beside other work, 21.8 GB
     - 13,763, 1,231, 650, 7 and 0 in five passes, 1 h 56 min, 22.5 GB
   * - routed
     - 58.5% of the core, SLVT 8.2% of the cells
     - 58.5% of the core

The router's marker report after pass 1 (1,231 markers, read with ``scripts/drc_summary.py``): by rule,
recheck 46%, end-of-line keep-out 21% (all on M2), metal spacing 18% (M3), cut spacing 7% (V3 and V4); by
layer M2 48% and M3 34%; by source, one net alone 56%, two nets 29%, a net against a supply shape 15%;
by region, the columns from x = 70 to 100 um (the transmit link layer and the replay buffer) hold 47%.
The router writes no report for pass 0, so the 13,429 of the first pass were not read by type.

Sign-off and own checks
-----------------------

Read before the stop: lock, placement, size, structure, grid, design, lvs, equiv and crossings passed;
the other sign-off checks had not reported. The project's clock report on the routed block failed one
item::

   core_clk skew        88.6    80ps  FAIL       (rel-02: 70.1)
   core_clk insertion  312.7   350ps  PASS       (rel-02: 334.2)

aclk (294.8 ps insertion, 5.3 ps skew), rx_clk0 (180.2, 22.6), rx_clk1 (171.0, 25.5), tx_clk (178.9,
27.0) and both lanes' capture skew (6.3 and 4.7 ps) passed. The transmit window passed at SS (lane 0:
hold margin 2.7 ps, setup 16.7 ps; lane 1: 9.9 and 11.5 ps) and at FF (21.9 and 22.9 ps; 26.4 and
19.8 ps). The scan shift simulation passed. Power ratio, four-state runs, views, model check, margins
and picture were not reached.

Why the skew moved
------------------

The spread was already 86.7 ps on the clock-tree database with placement parasitics and 90.6 ps at
global route, so routing did not cause it. The earliest registers were
``u_tx_core.u_replay_buffer.write_data[*]`` at about 230 ps, on a gated sub-tree without any of the tree
builder's delay buffers; the latest were ``read_data[4][*]`` of the same unit at about 317 ps, behind two
of the tree builder's delay buffers (``delaybuf_7_core_clk`` and ``delaybuf_8_core_clk``, about 36 ps
each), with deskew and receive-buffer address registers close behind. The gated registers' mean was
about 267 ps. The tree builder balances gated sub-trees with whole delay buffers of 25 to 36 ps, which
overshoot, and a small netlist change moves which sub-trees get them: the register files, clocked 25 to
40 ps ahead of the flops on purpose, then sit below an early flop group that rel-02 did not have.

The answer is a balancing step in ``flow/scripts/cts_post.tcl`` (run cts-05).
