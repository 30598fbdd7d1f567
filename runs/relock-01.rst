relock-01: the relock case against mutant 27
============================================

Mutant 27 of sign-off's draw removes the reset of the first stage of lane 0's reset synchronizer
(``rtl/padl_reset_sync.v``, ``u_clock_reset.u_rx0_reset.reset_meta``), so lane 0 leaves reset on the
first rising edge of rx_clk0 after ``rx_rst0_n`` rises instead of the second. It survived release 1.0's
mutant run and the unit-check bench, whose synchronizer probe binds to the RTL's hierarchy, which the
flattened netlist of the mutant run does not have.

A lane released one edge early takes its first block 32 bits early and locks only after at least 32
slips. The ``relock`` case resets each lane twice in mid-traffic, releases it where the first word it
takes starts a block, and reads STATUS on the last aclk edge that must not show the lock (first reset)
and on the first that must (second reset), against the latency that the specification's section Relock
after a lane reset states. It runs in the extra bench beside ``burst_end``.

Runs, on the working tree after a380073, under ``nice`` on two threads beside the release run rel-03:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/padl.toml --only mutants -j 2``
     - PASS, all 30 of 30 caught (one more proved equivalent), control 20 of 20; 90.0% and 95.0% by the
       design's own bench alone; 2,100 s
   * - mutant 27 in that run
     - caught by ``test=relock``: ``BENCH FAIL rx_rst0_n relock, STATUS sampled after the lock: STATUS
       reads 0000001a at 5404.500 ns, with the lock due in STATUS at 5403.500 ns``
   * - the relock run on the flattened netlist without a mutant
     - BENCH PASS
   * - ``signoff run signoff/padl.toml --only bench,coverage -j 2``
     - PASS, bench 19 of 19, coverage lines 99.157%, branches 98.519%

The case counts for mutants and coverage only, since extra benches do not run in the bench check, so
at a release the design's own bench alone binds (90.0% and 95.0%). The case needs the lane's block
boundaries on even bits of its words and sets the PHY model's offset and lane 1's skew so that they are,
and it fails when they are not. Lock, design, gate-level and full sign-off runs were not made with it.
