main-01 and frz-01: the flow on the current RTL, through global route
=====================================================================

main-01 ran the whole flow on commit 22d5dcb, whose RTL still had the lane-buffer underrun after a
replay, and frz-01 ran it on the frozen RTL of commit 83c6519. Both used the clock-tree balancing of
cts-03 and eight (frz-01) or seven (main-01) threads, side by side. Synthesis of the frozen RTL gave 48,432
cells with the twelve macros and 7,001 um2 of standard cells, and the floorplan sized the die to 109.7 by
197.4 um at 54.2% starting utilization. The placement check was clean in both modes on frz-01::

   starting utilization 54.20%
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   scan chain lengths: 0 1880 1 1880 2 1880 3 1881 4 101 5 1404 6 1404 7 1791
   check_place: func clean
   check_place: shift clean

Clock tree and repair::

   main-01
   [INFO FLW-0950] clk_mem: 1 delay cells, register files at 321.9 ps against 365.9 ps
   [INFO FLW-0951] tx_clk_out0: 1 delay cells for 32 data pins, data leads the clock by -5.6 ps, data spread 30.8 ps
   [INFO FLW-0951] tx_clk_out1: 1 delay cells for 32 data pins, data leads the clock by -4.2 ps, data spread 41.7 ps
   [INFO RSZ-0032] Inserted 4363 hold buffers.
   frz-01
   [INFO FLW-0950] clk_mem: 1 delay cells, register files at 299.2 ps against 350.6 ps
   [INFO FLW-0951] tx_clk_out0: 1 delay cells for 32 data pins, data leads the clock by -3.6 ps, data spread 11.9 ps
   [INFO FLW-0951] tx_clk_out1: 1 delay cells for 32 data pins, data leads the clock by -6.2 ps, data spread 49.2 ps
   [INFO RSZ-0032] Inserted 4119 hold buffers.

The forwarded clocks came out worse than in cts-03, where the same script left the data 15 ps ahead of
the clock with 11 ps of spread. In both runs the launch flops of lane 1 spread over 42 to 49 ps, so the
one-leaf move of the script does not hold them together on every placement. The project's clock report on
frz-01 (placement parasitics, slow corner):

.. list-table::
   :header-rows: 1

   * - item
     - frz-01
     - limit
   * - core_clk insertion, skew
     - 411.4 ps, 87.5 ps
     - 350 ps, 80 ps
   * - aclk insertion, skew
     - 376.0 ps, 10.6 ps
     - 350 ps, 80 ps
   * - rx_clk0, rx_clk1 insertion
     - 191.7 ps, 216.5 ps
     - 350 ps
   * - tx_clk insertion, skew
     - 220.6 ps, 31.3 ps
     - 350 ps, 80 ps
   * - receive capture skew, lane 0 and lane 1
     - 6.5 ps, 2.9 ps
     - 80 ps
   * - transmit skew, lane 0 and lane 1
     - -9.4 ps, 63.6 ps
     - 60 ps
   * - SLVT share
     - 6.4%
     - 28%

Global route had no overflow in either run (M2 28.5%, M3 41.3% of capacity) and repair left setup at
+1.4 ps (main-01) and +4.5 ps (frz-01) with hold at +5.0 ps. The first detailed-route pass of main-01
ended with 14,969 markers, as drt-01 did, and its second pass was still running, as was the first pass of
frz-01, when this record was written. No GDS and no whole sign-off run came from these runs.
