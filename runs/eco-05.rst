eco-05: the hold ECO on rel-03's routed block, through finishing and sign-off
=============================================================================

rel-03 stopped in the hold ECO (run rel-03). Its routed block was used twice to judge the ECO's fixes
before the next release run.

First, the build folder of rel-03 was carried on at commit bf2f57c (``make signoff RUN=rel-03``, four
threads): the ECO passed its merge check, finishing wrote the GDS, and sign-off passed every check up to
slack, which failed::

   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.004393 ns (at least 0), u_rx_core.u_rx_buffer.rd_data2[4]$_DFF_P_/QN to
                u_clock_reset.u_lock_sync.sync_meta[3]$_SDFF_PN0_/SI; 3 of 25604 endpoints miss
           fail hold/shift/FF: the same path

The ECO's own timing had read -16.5 ps at that endpoint, and its single delay cell moved it by 12 ps. That
run was stopped there. Commit 2c487da sizes the delay to each endpoint's shortfall.

Second, ``make eco``, the finishing stages and the GDS of 2c487da ran on a copy of rel-03's routed block
(four threads), then ``signoff run signoff/padl.toml --only slack,drc,lvs,clocks`` and ``make
clock-report`` on the result:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ECO timing at FF
     - 12 endpoints below 3 ps in func and 12 in shift, worst -16.5 ps
   * - round 1
     - 19 delay cells at 12 endpoints, 31 nets routed on the copy with no violation; the merge check found
       one marker against ``u_rx_core.u_rx_buffer.rd_addr0[0]``
   * - round 2
     - 32 nets routed with no violation; no marker at the routed nets in 8 areas
   * - sign-off
     - PASS lvs, slack, drc, clocks (SIGNOFF PARTIAL, the rest not run)
   * - hold, worst
     - +2.5 ps (func, SS); +3.1 ps at FF in func and shift
   * - setup, worst
     - +11.0 ps (func, SS)
   * - clock report
     - PASS; core_clk 320.5 ps insertion, 68.5 ps skew; transmit hold margin 2.5 ps on lane 0 at SS

The routed core_clk skew (68.5 ps) is 18 ps above the tree's (50.6 ps in cts-05). The always-on branch's
long trunk net, which the tree is balanced on with the M5 wire estimate, is the first suspect (run
rel-03), and it was not examined further.

Not run on this copy: the rest of sign-off, scan shift, power ratio, four-state, views and model check.
