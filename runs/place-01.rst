place-01: first placement of the full design
============================================

The whole RTL was synthesized with clock gating and placed on the floorplan of the specification: 48,151
cells with the 12 macros, 12,147 flops and 143 clock gates (138 inserted by synthesis), 6,953 um2 of
standard cells and 3,371 um2 of macros. At 54% starting utilization and an aspect ratio of 1.8 this gave a
die of 109.404 by 196.830 um. SLVT cells were 10.8% of the netlist and 7.3% after placement. Synthesis
took 4 min 40 s, the floorplan 2 min and placement 8 min on eight threads.

.. image:: place-01.png
   :width: 300

Timing at the slow corner, ideal clocks:

.. list-table::
   :header-rows: 1

   * - clock
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - core_clk
     - +45.4
     - 0
     - 0
   * - aclk
     - +746.9
     - 0
     - 0
   * - tx_clk
     - +358.0
     - 0
     - 0
   * - rx_clk0
     - -9.3
     - -277
     - 32
   * - rx_clk1
     - -9.6
     - -282
     - 32
   * - tx_fwd_clk0
     - -99.1
     - -2,970
     - 32
   * - tx_fwd_clk1
     - -97.2
     - -2,966
     - 32

The core_clk worst path runs from the ``net_tx_valid`` input with its 400 ps budget into the write
pointer of the stream-in stage. The worst register-to-register path (+114.6 ps) runs from the link-up flag
of the transmit link, a high-fanout net, to the replay timer through 18 cells. A placement of the same
flow on the RTL of half an hour earlier had missed by 84.8 ps from ``net_tx_valid`` into the free-word
counters of stream-in, a path that the later RTL of the transmit core no longer has. The receive misses are the 600 ps input delay against an ideal
falling edge, which the capture tree's insertion delay moves, and the forwarded-clock misses are the
60 ps window checked against a clock with no tree yet. Both are left to the clock-tree stage.

Placement ended with a weighted routing congestion of 0.95 and 0.7% of tiles over. A trial global route
on the placed database had no overflow, with 17.7% of the routing capacity used (M2 27%, M3 40%).

The design review feared that the replay channel would be 76% full. Cell area by region, counted by
cell centres, shows it at 55%:

.. list-table::
   :header-rows: 1

   * - region (um)
     - cells
     - cell area (um2)
     - utilization
   * - lanes, x 0 to 30
     - 18,344
     - 2,940
     - 50.1%
   * - receive core, x 30 to 52.5
     - 15,015
     - 2,445
     - 55.5%
   * - replay channel, x 72.5 to 95, y 31 to 166
     - 10,662
     - 1,665
     - 54.8%
   * - rows north of the columns
     - 5,743
     - 894
     - 38.4%
   * - rows south of the columns
     - 4,400
     - 643
     - 26.5%
   * - east strip, x 104 to 110
     - 1,671
     - 103
     - 12.1%

Not run in this record: hold repair, the clock tree, routing and any sign-off check beyond
``signoff run --early`` (lock, placement taps, sdc, constrained and exceptions passed).
