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

The project's other checks on this block: the idle-to-full standard-cell power ratio is 11.7% (2.091 of
17.910 mW at SS, routed netlist with extracted parasitics, every pin annotated from the dump, the lane
clocks stopped and core_clk and aclk at their full rates in the idle window), and the scan shift
simulation passes on all eight chains of the final netlist.

Sign-off
--------

``signoff run signoff/padl.toml --record`` ran whole and wrote runs/signoff.csv. It passed DRC, LVS,
routing, placement, grid, macros, size, design, bench, coverage, mutants, equiv, parasitics, corners,
sdc, constrained, exceptions and power. The rtl check now passes with the transmit link's ``m_kind``
under ``[[retimed]]``: synthesis recodes that state register, which has no reset, to one-hot. Structure,
crossings, clocks, rtl and record failed only because their pending rows from frz-02 still stood. With
those rows removed, a second whole run on the same database ended::

   SIGNOFF OPEN padl (not signed off): 25 passed; open: gatesim, ir, slack, electrical; not applicable:
   frozen, antenna, rebuilt, levels, faults

What stays open:

.. list-table::
   :header-rows: 1

   * - check
     - item
     - figure
     - class of fix
   * - slack
     - output setup, ``tx_data1``
     - -24.5 ps at SS, -9.2 ps at TT, 6 endpoints: sign-off's early forwarded clock reaches the lane-1 pin
       at 283.5 ps and the late data at 350.5 ps
     - forwarded-clock delay aimed at sign-off's view rather than at mean arrivals
   * - slack
     - hold, FF, func and shift
     - -5.5 ps on three receive-buffer scan inputs and one synchronizer scan input
     - ECO delay cells (``flow/eco/hold_pins.txt``)
   * - electrical
     - slew, port buffers
     - 0.4025 ns on the ``scan_mode`` net; eight scan ports without a buffer
     - flow (scan-port buffers since 0bcc084), ECO for the slew
   * - ir
     - drop
     - 3.85% VDD, 4.01% VSS at the replay register files
     - power grid
   * - gatesim
     - errors, pacp
     - fail from the all-ones start and from seed3 on both netlists, pass from zero and on the RTL from
       random starts
     - RTL or testbench; cause not found

The project's transmit-skew figure (-27.5 ps on lane 1) passes while sign-off's setup on the same pins
fails: the script compares late arrivals without on-chip variation and reads the forwarded clock at
328.8 ps. Its figure is not trusted until the two are reconciled.

.. image:: frz-04.png
   :width: 300
