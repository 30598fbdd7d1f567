grt-04: clock leaf slew and hold margin at global route
======================================================

rel-01 failed sign-off on two items. Eight register clock pins of the receive buffer's write address
read 61.1 to 69.2 ps of slew at TT against the 60 ps bound, and the path from ``scan_in[7]`` to the scan
input of ``u_tx_lane1.u_gearbox.buffer[34]`` was 0.2 ps short of hold at FF. A dozen other scan shift
paths passed by only 0.1 to 2.5 ps. This record covers the cause of both, the change to the global-route
stage, and a trial of that stage on rel-01's own clock-tree database.

Clock leaf slew
---------------

The tree builder balances the tree with the placement estimate, which takes M5 resistance for every
clock wire (``flow/scripts/rc.tcl``). The router lays most leaf wire on M2 and M3 (13,300 of 20,400 um in
rel-01), at about twice the resistance. On the leaf ``clknet_3_2__leaf__44743_``, one BUFx12 drives six
sinks spread over 38 x 65 um, and the slew rises from 15 ps at the buffer to 66 ps at the far pins::

   clkbuf_3_2__f__44743_/Y (BUFx12_ASAP7_75t_SL)     6   21.1 fF   15.0   18.5  1181.6 ^
   u_rx_core.u_rx_buffer.wr_addr[3]$_DFFE_PP_/CLK               66.3   19.3  1200.9 ^

The placement estimate put every register clock pin under 38 ps at TT, while the global-route estimate
already gave 71.1 ps on that leaf. The flow's own STA with rel-01's extracted parasitics gave 69.2 ps,
equal to sign-off's figure.

``flow/scripts/clock_leaf_slew.tcl`` now runs at the start of the global-route stage. It routes the
block once, reads every register clock pin at the slow corner (where the slew is about 6% above TT), and
splits each leaf with a pin over 52 ps. The sinks are divided by location into groups of at most 40 um
half perimeter. The first group stays on the leaf buffer, which moves to its centre, and every other group
gets a copy of the buffer on the same input net, at the same depth. The stage then routes and repairs as
before.

Hold at the scan inputs
-----------------------

The port budgets count from one reference register near the mean arrival of each clock. For
``scan_in[7]`` the flow chose ``u_tx_lane1.u_gearbox.ahead[6]`` and sign-off chose
``u_tx_lane0.word_a[10]``, so the two views of the same path differ by a few ps. In the flow's own mode
(``impl``) the scan inputs now take a minimum input delay of -15 ps, which asks the flow for 15 ps more hold
on these eight ports only. Sign-off's modes keep 0.

The near misses on the shift paths come from the move between global-route and extracted parasitics.
The global-route stage now repairs hold to 8 ps, and the clock-tree stage stays at 5 ps.

Trial on rel-01's tree database
-------------------------------

The global-route stage was run on a copy of rel-01's ``4_cts.odb`` at four threads, with the scan-input
delays of its ``4_cts.sdc`` changed as above, once with each hold margin. The slew and slack figures come
from a separate OpenROAD run on each stage database, with one corner loaded, the flow's layer
adjustments, a new global route and its parasitics. The setup figure there is pessimistic: rel-01's worst
core_clk path read -3.2 ps at this point and +15.7 ps at sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - rel-01 (global route, margin 5)
     - leaf split, margin 5
     - leaf split, margin 8 (taken)
   * - register clock pins over 52 ps at SS before the split
     - 21
     - 21
     - 21
   * - leaf buffers added
     - none
     - 7 on 4 nets
     - 7 on 4 nets
   * - worst register clock pin slew at TT
     - 71.1 ps
     - 49.8 ps
     - not read
   * - hold buffers added by the stage
     - 483
     - 509
     - 1,993
   * - worst hold at FF, single-corner check
     - not read
     - -3.3 ps (seven endpoints under 0)
     - +0.96 ps
   * - worst setup at SS, single-corner check
     - not read
     - -3.2 ps
     - -11.2 ps
   * - stage run time (four threads)
     - 6.7 min (ten threads)
     - 9.7 min
     - 19.5 min

The worst setup path in both trials runs from the core reset synchronizer through the transmit link's
load logic to ``u_tx_core.u_tx_link.m_word_q[16]``. The trial with margin 8 read 8 ps worse on
it. It was taken because the hold misses are the nearer risk. rel-01 had hold endpoints within
0.1 ps of failing and 15.7 ps of setup on that path. The trial databases were not routed in detail, and the
figures after detailed routing come from the next release run.

rel-02 at global route, and a second trial
------------------------------------------

The release run rel-02 (commit 01fa259) took the same split at the start of its global-route stage (7
buffers on 4 nets). Read afterwards on its ``5_1_grt.odb`` in the same single-corner check, five pins of
the leaf ``clknet_1_0__leaf__44691_`` (``desc_start_mem[30]`` and ``desc_crc_mem[30]``) had 58.2 to
59.1 ps at TT. That leaf read 50.6 ps at SS on the first global route, under the 52 ps bound, and its
sinks did not move. The stage's repairs and the incremental routes that follow them routed the net again
along another path. On rel-01, the same reading after global route and sign-off's figure after detailed
routing differed by -10.3 to +1.4 ps over the 40 slowest clock pins, so rel-02 keeps some risk on this
leaf.

A second version of the split was tried on a copy of rel-02's tree database at two threads (trial grtC).
It splits at 44 ps before the repairs, so that a leaf near the bound has room for a new route, and
checks again at 52 ps after the repairs, splitting and routing the changed nets incrementally.

.. list-table::
   :header-rows: 1

   * - figure
     - rel-02 (global route)
     - grtC
   * - leaf buffers added before the repairs
     - 7 on 4 nets
     - 25 on 19 nets
   * - register clock pins over 52 ps at SS after the repairs
     - not read in the stage
     - 5, then 0 after 2 more buffers
   * - worst register clock pin slew at TT, single-corner check
     - 59.1 ps
     - 45.0 ps
   * - hold buffers added by the stage
     - 1,995
     - 1,936
   * - worst hold at FF, single-corner check
     - +0.72 ps
     - +1.01 ps
   * - worst setup at SS, single-corner check
     - -9.8 ps
     - +0.7 ps

The second version is not in rel-02 and has not been routed in detail.
