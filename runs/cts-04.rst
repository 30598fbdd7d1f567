cts-04 to cts-07: the core_clk tree around its root gates
=========================================================

The frz-01 tree missed the core_clk targets by 61 ps of insertion and 7.5 ps of skew. These runs rebuilt
the tree from the placed database of frz-02 (frozen RTL, commit 83c6519, identical placement to frz-01)
and read the project's clock report after each, with placement parasitics at the slow corner. Each run
changed one thing against the one before, chosen from the clock paths of the previous tree.

Cause
-----

The tree builder hung the three root gates two buffers deep in the core_clk tree, so the gated branches
started about 50 ps late, and then delayed the 299 always-on registers by a chain of eight buffers
(``delaybuf_23_core_clk`` to ``delaybuf_30_core_clk``) to meet them. The latest register of frz-02 was
behind that chain::

   port core_clk
   delaybuf_23_core_clk      BUFx12_ASAP7_75t_L     ( 105.4, 104.2) in 38.8
   ...
   delaybuf_30_core_clk      BUFx12_ASAP7_75t_L     (  73.4, 138.8) in 238.7
   clkbuf_leaf_25_core_clk_regs  BUFx12_ASAP7_75t_L ( 46.9,  96.9) in 382.0
   u_clock_reset.mem_enable$_SDFF_PN1_               ( 47.7, 101.2) in 426.9

Below the gates, the deepest paths ran through two levels of the gate's tree, a unit clock gate from
synthesis and two more levels, with leaf wires of up to 50 um at the default 50 um cluster diameter.

Runs
----

- frz-02 drove the root gates from the port after the tree, but kept the eight-buffer chain, so the
  always-on registers came last.
- cts-04 also removed the chain and limited leaves to 20 um. Moving the gates to the clock pin before
  the tree had no effect, because the tree builder put them back. The always-on branch was then
  balanced with one HB4xp67, which moved it by over 60 ps in one step.
- frz-03 rebalanced the always-on branch in clock-buffer steps and placed each lane's launch flops
  beside their data pins (commit 3c42533).
- cts-05 moved the gates to the pin after the tree. That left an ICGx2 to drive the 36 um to the
  branch roots, and the gated mean rose from 335.5 to 372.9 ps, so the move was dropped.
- cts-06 built the tree from SLVT buffers (BUFx12_ASAP7_75t_SL).
- cts-07 also gave every clock gate the tree's flavour and put a clock buffer at the core_clk pin in
  place of the port's BUFx4 driver, whose slew at the gates was 108 ps. The data then led the
  forwarded clocks by 37 to 40 ps, because the delay loop stepped in whole HB4xp67 cells of about 48 ps.

.. list-table::
   :header-rows: 1

   * - run
     - core_clk insertion
     - core_clk skew
     - aclk insertion
     - transmit skew, lanes 0 and 1
     - hold buffers
     - SLVT share
   * - frz-01
     - 411.4
     - 87.5
     - 376.0
     - -9.4, 63.6
     - 4,119
     - 6.4%
   * - frz-02
     - 426.9
     - 122.0
     - 349.1
     - -9.4, 63.6
     - 4,463
     - 6.4%
   * - frz-03
     - 387.3
     - 78.6
     - 343.3
     - 16.6, 41.5
     - 4,084
     - 6.2%
   * - cts-06
     - 355.6
     - 69.7
     - 325.4
     - 16.8, 41.7
     - 3,343
     - 8.7%
   * - cts-07
     - 310.5
     - 61.3
     - 278.0
     - -57.9, -57.2
     - 2,995
     - 9.1%
   * - frz-04
     - 310.5
     - 61.3
     - 278.0
     - -27.2, -26.5
     - 2,995
     - 9.1%

Limits: 350 ps of insertion and 80 ps of skew for every tree, 60 ps of transmit skew, 28% SLVT. Times in ps.

Fix
---

The flow keeps the cts-07 tree and steps the forwarded-clock delay with the delay cell that brings the
lead nearest 15 ps (HB4xp67 down to HB1xp67). In frz-04 two cells a lane left the data 13.6 and 10.5 ps
ahead of the forwarded clocks, and every figure of the clock report passes at this stage. The trial
insertions make the clock-tree step about 25 minutes long on four threads.
