cts-05: balancing the gated core_clk sub-trees
==============================================

The trial build eob-01 missed the core_clk skew target (88.6 ps against 80 at sign-off, 86.7 ps already on
the tree with placement parasitics). The tree builder balances the gated sub-trees with whole delay
buffers of 25 to 36 ps, which overshoot, and it left the replay buffer's write registers about 37 ps
ahead of the gated mean while two of its delay buffers put ``read_data[4]`` 50 ps behind it.

``cts_post.tcl`` now balances the registers before the register files and aclk are set against them.
While a register lies outside a window from 25 ps before to 20 ps after the mean of all core_clk
registers, it removes a delay buffer of the tree builder where every register below it is late and stays
inside the window without it, or puts a clock buffer on the highest net above the earliest register
whose registers all stay inside the window once delayed. The forwarded-clock launch leaves, which
``cts_forward.tcl`` balances, are left alone. The window leaves room below it for the register files,
which are clocked 25 to 40 ps ahead of the flops.

Run
---

``make cts`` and then ``make do-5_1_grt`` of commit 4c58857 (RTL of 92bfc58) on a copy of the placed
block, eight and four threads. The step logged::

   [INFO FLW-0955] core_clk registers: 6 delay buffers of the tree builder removed, 4 groups delayed,
                   spread 45.5 ps, was 86.7 ps
   [INFO FLW-0950] clk_mem: 4 delay cells, register files at 238.1 ps against 265.2 ps

The project's clock report on ``4_cts.odb`` with placement parasitics:

.. list-table::
   :header-rows: 1

   * - item
     - eob-01, tree
     - cts-05, tree
   * - core_clk insertion
     - not recorded
     - 307.0 ps
   * - core_clk skew
     - 86.7 ps
     - 50.6 ps
   * - aclk insertion, skew
     -
     - 296.8 ps, 5.5 ps
   * - lane clocks insertion, skew
     -
     - 177.7 to 193.2 ps, 21.5 to 29.5 ps
   * - receive capture skew
     -
     - 6.8 and 5.1 ps

.. list-table::
   :header-rows: 1

   * - stage figure
     - eob-01
     - cts-05
   * - hold buffers at the tree
     - 3,506
     - 2,972
   * - setup after the tree's repair, flow's view
     - not recorded
     - +2.8 ps
   * - register clock pins over 52 ps at the first global route
     - 11 (three leaves split)
     - 3 (one leaf split, ``clknet_leaf_37_tx_clk_regs``)
   * - hold buffers at global route
     - 1,967
     - 2,096
   * - setup after global route, flow's view
     - -2.2 ps
     - +4.5 ps
   * - overflow
     - 0
     - 0
   * - global-route stage
     - 18 minutes
     - 14.5 minutes at four threads

The clock report reads only the tree and the final databases, so the skew after global route was not
measured here. Release run rel-03 builds the same commit's flow from an empty folder.
