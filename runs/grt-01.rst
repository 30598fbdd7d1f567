grt-01: global route of cts-03
==============================

Global routing on M2 to M7 with the stock 0.25 adjustment took 22 s; the stage with pin access,
incremental repair and parasitics took 11 min::

   M2   424790  121368  28.57%   0 / 0 / 0
   M3   623680  257988  41.37%   0 / 0 / 0
   M4   479300   50992  10.64%   0 / 0 / 0
   M5   498444   81710  16.39%   0 / 0 / 0
   M6   348428   21083   6.05%   0 / 0 / 0
   M7   354222    5926   1.67%   0 / 0 / 0
   Total 2728864 539067 19.75%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 400444 um
   [INFO ANT-0001] Found 0 pin violations.

Timing at the slow corner with global-route parasitics: setup WNS +2.4 ps on a clock-gate enable in
core_clk after one gate was upsized (-7.4 ps before), next worst +10.5 ps into the stream-in write
pointer, hold +4.9 ps at both corners, and ``tx_data`` against the forwarded clocks at +13.1 and +12.5 ps
setup, +6.2 and +4.9 ps hold. With no overflow and every slack positive, detailed routing was started
(drt-01).

.. image:: grt-01.png
   :width: 300
