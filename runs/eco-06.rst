eco-06: release 1.4's layout, the hold and slew ECO on lay-02's routed block
============================================================================

lay-02 broke the slew limit at FF on 37 pins of two fanout-100 nets. Their drivers sent out edges of
about 25 ps, but the loads saw up to 331 ps, because each net spread some hundred loads over about 20 by
25 um of resistive lower metal. Upsizing the driver did little for the same reason (BUFx24 in place of BUFx10 gave 318.8 ps at FF in a
trial with sign-off's parasitics), so the nets are split instead.

The hold ECO of ``make final`` now also runs ``eco_slew.tcl``, once for each corner, on the routed
block's own extraction. It lists every net whose loads come within 20 ps of the 320 ps limit. ``eco.tcl``
then halves each net's loads across the wider side of their box until no group has more than 16, and
places a BUFx6f at the centre of each group; a net of one group gets its buffer beside the driver.

The run took lay-02's build (``make final NUM_CORES=6`` at 6d5b848, whose flow inputs through routing
equal those of 31d39f2) from its routed ``5_3_fillcell.odb`` and ran the new hold and slew ECO, the
threshold-voltage swap, the transmit window step and finishing at 31d39f2 on four threads, 2026-12-24
from 15:46 UTC::

   [INFO FLW-0963] eco: 2 nets over 300.0 ps of slew at the fast corner
   [INFO FLW-0963] eco: 3 nets over 300.0 ps of slew at the slow corner
   [INFO FLW-0965] eco: net5643, 99 loads at up to 332.20 ps of slew, 8 buffers
   [INFO FLW-0965] eco: net5580, 97 loads at up to 322.38 ps of slew, 8 buffers
   [INFO FLW-0965] eco: _01086_, 8 loads at up to 308.09 ps of slew, 1 buffers
   [INFO FLW-0973] eco: 26 hold delay cells at 26 endpoints

The cut-down route took six rounds. The first ended on a short between a new buffer's net and a held M2
wire, which cannot move there, so the second routed that net too; from the third round on, the merge
check found one M3 corner-spacing marker against a held wire each round, and the next round routed that
net as well. Round 6 merged 86 nets with no violation. Rounds 1 to 3 ran under ``make eco`` with the
router's 64 passes (the first spent 19.5 minutes on the one short), and rounds 4 to 6 by hand with the
same scripts and 20 passes, which the Makefile now sets (``ECO_ROUTE_ITERATIONS``), with up to eight
rounds (``ECO_ROUNDS``).

The swap moved 16,875 cells to a higher threshold (16,851 in lay-02), and the transmit window step
chose the same seven cells as in lay-02. ``signoff run signoff/padl.toml --record`` on the result, in a worktree of
31d39f2, ended ``SIGNOFF FAIL padl (not signed off): 26 passed; failed: electrical``. electrical failed
only on the two pending rows of lay-02, which had no miss left under them (3b8bd80 removes them); every
slew and capacitance item passed:

.. list-table::
   :header-rows: 1

   * - figure
     - lay-02
     - eco-06
   * - worst slew at FF, SS, TT
     - 331.4, 319.0, not read ps
     - 287.4, 298.1, 282.2 ps
   * - worst setup (SS), hold (FF)
     - +11.93, +6.26 ps
     - +11.36, +6.26 ps
   * - power at the workload, TT
     - 46.58 mW
     - 46.58 mW
   * - static IR drop, VDD and VSS
     - 1.08% (worst rail)
     - 1.01%, 1.08%
   * - placed cells
     - 55,926
     - 55,943

Every own check passed on the result, in the same worktree: clock-report (core_clk 334.0 ps insertion,
53.8 ps skew), scan-shift, power-ratio (idle 9.4% of full load), xcheck, handoff, model-check,
rf-clocks and the picture (``eco-06-units.png``); ``make margins RUN=eco-06`` wrote
``doc/margins.rst``. The worst slew left, 298.1 ps at SS on ``_58129_/A``, lies under the ECO's 300 ps
threshold, on ``net5686``, which the ECO did not touch.

The release sign-off of this build is run rel-11.
