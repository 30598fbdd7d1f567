frz-04: the SLVT clock trees, routed, and the recorded sign-off run
===================================================================

frz-04 took the placed database of frz-02 (frozen RTL, commit 83c6519, same synthesis and placement)
through the clock-tree, routing and finishing stages of commit 1f3fe4f: trees and clock gates in SLVT, the
root gates driven from a clock buffer at the core_clk pin, the always-on branch rebalanced, the launch
flops beside their pins and the forwarded-clock delay in fine steps (see cts-04). Seven threads, with
other runs beside it on the machine for most of the time.

Flow
----

The tree step inserted 2,995 hold buffers (4,463 in frz-02). Global route ended with no overflow, setup
+5.7 ps after repair and hold +5.0 ps with 436 more hold buffers. The detailed router needed six passes::

   pass 0   13,455 violations   43 min
   pass 1    1,140              70 min
   pass 2      556              32 min
   pass 3       21              14 min
   pass 4        8
   pass 5        4
   pass 6        0

Clock report
------------

On the routed block with its extracted parasitics, every item of the project's clock report passes::

   core_clk insertion, 7559 sinks                    296.7    350ps  PASS
   core_clk skew                                      57.0     80ps  PASS
   aclk insertion, 105 sinks                         268.4    350ps  PASS
   rx_clk0 insertion, 1406 sinks                     154.2    350ps  PASS
   rx_clk1 insertion, 1406 sinks                     183.3    350ps  PASS
   tx_clk insertion, 1793 sinks                      174.9    350ps  PASS
   lane 0 receive capture skew, 32 flops               5.3     80ps  PASS
   lane 1 receive capture skew, 32 flops              12.9     80ps  PASS
   lane 0 transmit skew, data minus clock            -27.0     60ps  PASS
   lane 1 transmit skew, data minus clock            -27.5     60ps  PASS
   SLVT share of 53143 standard cells                  9.0      28%  PASS

.. image:: frz-04.png
   :width: 300
