frz-02: the first run to GDS and the first whole sign-off
========================================================

frz-02 ran ``make final`` from a clean build folder on the frozen RTL (commit 83c6519) with the flow
of commit ccf3a29 and a clock-tree script between ccf3a29 and 3c42533: the root gates were already driven
from the port after the tree, but the tree builder's eight-buffer delay chain still held back the
always-on registers (see cts-04). Eight threads throughout.

Flow
----

Global route kept more tracks free on M2 and M3 (``flow/scripts/grt_pre.tcl``) and ended with no
overflow, M2 at 36.5% and M3 at 48.3% of their derated capacity, setup +5.0 ps after repair and hold
+5.0 ps with 493 hold buffers. The detailed router then needed four passes, against the 15,000 markers of
drt-01 that had not settled after two::

   pass 0   13,258 violations   45 min
   pass 1    1,214              61 min
   pass 2      469              27 min
   pass 3       12              10 min
   pass 4        0

From synthesis to GDS the run took about 3 hours 20 minutes, 2 hours 34 minutes of it in detailed
routing, with other runs beside it on the machine.

Sign-off
--------

``signoff run signoff/padl.toml`` ran whole on the routed block. Every check that had a pending row and
passed now asks for its row to go: antenna, placement, grid, equiv, parasitics, corners, macros, lvs,
exceptions, constrained, sdc, power, routing and drc. DRC and LVS pass on the GDS. What failed:

.. list-table::
   :header-rows: 1

   * - check
     - item
     - figure
     - class of fix
   * - structure
     - constant outputs, unread inputs
     - ``s_axi_bresp``, ``s_axi_rresp`` tied OKAY, ``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]`` unread
     - configuration: listed under ``[[allow]]`` with the reasons of the interface description
   * - crossings
     - unlisted, func
     - 20,049 crossings without an entry: the Gray pointers and toggles into ``padl_sync``, the
       transmit reset, the FIFO words
     - configuration: three ``[[crossing]]`` entries
   * - electrical
     - slew, every mode and corner
     - 0.411 ns against 0.32 on the net from ``scan_mode`` (an INVx2 driving 15 loads across the die)
     - ECO: the flow holds ``scan_mode`` at 0, so the net is constant to the repairer
   * - electrical
     - port buffers
     - 8 scan ports meet their flops directly
     - ECO: the chains are stitched after the flow buffers its ports
   * - slack
     - output setup, func, all corners
     - -78 ps at SS on ``tx_data1[18]``
     - clock tree: lane 1's launch flops spread (77.8 ps transmit skew in the clock report)
   * - slack
     - hold, FF, func and shift
     - -2.3 ps, 7 endpoints, three on replay register-file read addresses
     - ECO: a delay cell ahead of each endpoint
   * - clocks
     - port skew, core_clk, SS and TT
     - 74.9 ps against 50 at ``u_clock_reset.tx_enable``
     - clock tree: the always-on branch came last
   * - ir
     - drop, VDD and VSS
     - 3.86% and 4.02% against 3%, at the replay register files
     - power grid: more strap metal over the register files, which needs a new floorplan
   * - mutants
     - all modules
     - 25 of 30 (26 needed)
     - testbench

The project's clock report on the routed block with its extracted parasitics::

   core_clk insertion, 7559 sinks                    408.7    350ps  FAIL
   core_clk skew                                     123.9     80ps  FAIL
   lane 1 transmit skew, data minus clock             77.8     60ps  FAIL

The scan shift simulation passed on the final netlist: 12,221 scan flops on eight chains, the two receive
chains each starting with their 32 falling-edge capture flops, and no mismatch on any chain.

Not run on frz-02: the power ratio and the four-state check on its netlist. Its clock tree was superseded
by frz-04 before they were due.

ECO trial
---------

``make eco`` was tried on this routed database (eco-01). It buffered nine scan ports, repaired the slew
behind ``scan_mode`` with three buffers in one net and put five delay cells ahead of the hold endpoints
above. A first attempt that let ``repair_timing -hold`` choose the endpoints with both corners loaded
found 740 of them, against the seven that sign-off reports, so the list now comes from sign-off's
reports. With the other cells locked, 32 nets were routed again globally. The detailed route then worked
through the whole block at about the pace of the flow's own first pass (10% in 10 minutes) and was
stopped, so the ECO stage is not part of ``make final`` yet.
