fix-02: the functional ECO with FR-1 to FR-4 and the finding tests, on release 1.2's final database
===================================================================================================

The code of b20cc0f (``eco/fixes/rtl.patch`` with FR-4's lane-reset synchronizers, ``eco/fixes/tb.patch``
with the finding runs) ran ``make eco-fix-final NUM_CORES=5`` on a copy of rel-10's build, then
``signoff run signoff/padl_eco_fix.toml --record`` and the own checks on the variant ``eco_fix``
(2026-12-23, 19:26 to 20:28 UTC). It is a development run on rel-10's databases, not a release build.

FR-4's synchronized lane resets reach the lock bits, so the change reaches more registers than FR-1 to
FR-3 alone: 19 changed registers (the readies, ``lat_run``, ``link_cut``, the root clock-gate enables,
``busy_q`` of the receive core, six PACP registers and the register file's read data) and four new
registers, which became scan flops on ``core_clk`` leaves::

   eco patch: changed registers: 19
   eco patch:   new register u_clock_reset.u_rx_reset_sync.sync_meta[0] (...), to be a scan flop
   eco patch: new cells: 199 (...)
   eco patch: freed cells: 83 (...)
   [INFO FLW-0989] eco fix: u_clock_reset.u_rx_reset_sync.sync_out\[0\]$_SDFF_PN1_ clocked by clknet_leaf_8_core_clk_regs,  in the chain before u_regs.replay_timeout_q\[0\]$_SDFFE_PN0P_
   [INFO FLW-0999] eco fix: 534 nets changed, 69 s
   [INFO DRT-0199]   Number of violations = 2158.   (then 61, 50, 0)
   [INFO FLW-1003] eco: 320 wires with a non-default rule kept, 1 moved by the router: _44821_
   [WARNING FLW-1004] eco: the router moved 2 clock nets outside the changed ones: clknet_leaf_7_core_clk_regs, _44821_

Sign-off ended ``SIGNOFF FAIL padl-eco-fix: 27 passed; failed: electrical, goals``. Equiv (6 of 6,
every register), rtl, gatesim (24 of 24), the bench with the finding runs (19 of 19), crossings with
the lane resets' new entries, frozen (ports, pins, pin order, outline, placement and clock tree
unchanged but for the listed cells), DRC, LVS, routing, IR and mutants passed. The own checks passed:
scan shift through 8 chains of 12,251 flops (four more than release 1.2), the four-state runs, the clock
report and transmit skew, the power ratio (9.5%), the views and their model check, and rf-clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (rel-10)
     - fix-01 (FR-1 to FR-3)
     - fix-02 (FR-1 to FR-4)
   * - ``nets_rerouted``
     - 16,394
     - 174
     - 634
   * - cells added, removed, moved
     - 
     - 77, 8, 0
     - 235, 83, 0
   * - worst setup (SS)
     - +12.102 ps
     - +12.102 ps
     - +8.927 ps, ``u_tx_stripe.state[1]`` to ``lb0_wr_data[4]``
   * - worst hold (FF)
     - +5.336 ps
     - +5.718 ps
     - +4.420 ps, ``rd_data0[63]`` to ``wr_data[25]/SI`` in the receive buffer
   * - slew over 320 ps at SS
     - 0
     - 1 pin (``scan_mode`` port tapped)
     - 128 pins, worst ``eco_fix_145/B`` 718 ps
   * - power at the workload, TT
     - 46.13 mW
     - 46.14 mW
     - 46.17 mW

Causes
------

The slew failures sit on database nets that the new gates tap far from their drivers. The stage
isolated a tapped net only when its setup slack was below 30 ps, so a register output with slack to
spare drove a long new wire (``_01010_``: a hold buffer and ``eco_fix_145`` at 718 ps). The setup miss
starts at the stripe stage's state register, whose output the link-start cone taps. From the next run
the stage also isolates a tapped net whose slew at a new pin exceeds 200 ps, with a BUFx4 beside the
driver.

The hold miss lies in the receive buffer, far from the edits, on a scan input behind the gated branch
``_44821_``, one of the two clock nets that the router moved while it mended the markers around the
synchronizers' clock leaves. Every clock leaf that gains a synchronizer's clock pin is a changed net and
is routed anew, and the router then also moved a neighbouring leaf and a gated branch. This is the
weakness that the ECO's route was meant to avoid for clock nets, and it is not solved here.

The run's figures were written to runs/signoff.csv by ``--record`` and taken out again, because the run
failed its goals and is no release build.
