cts-03: balanced tree, repair at both corners with a 5 ps hold margin
=====================================================================

Same tree and balancing as cts-02, with ``HOLD_SLACK_MARGIN`` at 5 ps::

   [INFO FLW-0950] clk_mem: 1 delay cells, register files at 300.5 ps against 354.7 ps
   [INFO FLW-0951] tx_clk_out0: 1 delay cells for 32 data pins, data leads the clock by 15.8 ps, data spread 10.6 ps
   [INFO FLW-0951] tx_clk_out1: 1 delay cells for 32 data pins, data leads the clock by 14.6 ps, data spread 10.9 ps
   [INFO FLW-0952] aclk: 4 delay cells, mean arrival 332.0 ps against 354.7 ps
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 3194 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4299 hold buffers.

Repair ended with hold at +5.0 ps and no setup violation, for 2.6% more area.

Clock arrivals at the slow corner, placement parasitics (ps):

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - min
     - mean
     - max
     - spread
   * - core_clk, all
     - 7,449
     - 303.8
     - 354.7
     - 415.0
     - 111.2
   * - register files
     - 12
     - 303.8
     - 306.9
     - 310.0
     - 6.2
   * - always-on registers
     - 299
     - 364.0
     - 372.2
     - 390.0
     - 26.0
   * - aclk
     - 105
     - 328.9
     - 333.6
     - 337.0
     - 8.1
   * - rx_clk0 capture flops
     - 32
     - 165.5
     - 168.2
     - 170.2
     - 4.7
   * - rx_clk1 capture flops
     - 32
     - 203.0
     - 203.8
     - 207.1
     - 4.1
   * - tx_clk lane 0 launch flops
     - 32
     - 197.5
     - 200.0
     - 202.1
     - 4.6
   * - tx_clk lane 1 launch flops
     - 32
     - 199.6
     - 202.2
     - 203.7
     - 4.1

``tx_data`` against its forwarded clock, one corner loaded: setup +12.3 ps and hold +8.0 ps at the slow
corner, setup +11.3 ps and hold +32.5 ps at the fast corner, the 32 bits of a lane within 11 ps.

The core_clk tree misses both of its targets: insertion reaches 415 ps against 350 ps and the skew over
all sinks is 111 ps against 80 ps (81 ps inside each gated branch). The root gates sit two BUFx12 (90 ps)
into the tree, the unit clock gates that synthesis inserted add a second gate below them, and the tree
builder pads short branches with delay buffers. Wiring the root gates straight to the port gained 21 ps
on the mean and made the always-on branch the latest, so it was not kept. This run used the RTL of
place-01.
