eco-04: the hold ECO's shift session through held clock gates
==============================================================

Release 1.0's worst hold endpoint (+0.74 ps at FF) was a shift path into a scan input of
``u_replay_buffer.read_addr``, yet the hold ECO's own shift session had not listed it. In shift,
sign-off's constraints hold ``scan_en`` at 1, which reaches the SE pin of every clock gate. OpenSTA then
drops the kit ICG's unconditional CLK to GCLK arc for a conditional one with no rising edge, so every
register behind a gate lost its clock in the session and with it every hold check on its scan input.
Sign-off times them.

``eco_hold.tcl`` now holds SE at 0, by one ``set_case_analysis``, on every gate whose SE is at a
constant 1, and then checks each gate's GCLK for an unconditional arc that is still disabled by a
constant. A gate without one stops the stage (FLW 983).

Run
---

The session was run three times on a copy of the placed block of c2d1bd0's RTL (``3_3_place_gp.odb``,
no clock tree, no hold repair) with placement parasitics written as SPEF in place of extraction, margin
3 ps, once with the script of 6357b56 and twice with the new one:

.. list-table::
   :header-rows: 1

   * - session
     - gates held open
     - endpoints below 3 ps
     - of them scan inputs
   * - shift, old script
     -
     - 5,341
     - 2,902
   * - shift, new script
     - 144
     - 14,390
     - 7,844
   * - func, new script
     - 0
     - 14,917
     -

Every endpoint of the old list is in the new one, and the new one adds 4,942 scan inputs, among them
``u_tx_core.u_replay_buffer.read_addr[1][2]`` and ``read_addr[0][3]``, which the old session did not
time at all. With the constraints extended by ``set_case_analysis 1`` on the ENA pin of
``u_clock_reset.u_gate_rx.u_icg`` the new session stopped as it should::

   [ERROR FLW-0983] eco: 1 clock gates pass no rising edge in shift, u_clock_reset.u_gate_rx.u_icg first

What was not checked
--------------------

The counts are on an unrepaired placement, where most short paths miss hold, so they show what the
session times and not what the ECO will mend. The ECO on a routed block, its finishing stages, DRC and
LVS were judged later, in runs rel-03, eco-05 and rel-05.
