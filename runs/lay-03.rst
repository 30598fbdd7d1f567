lay-03: release 1.5's layout, a full build of the resume RTL
============================================================

Release 1.4 took the link down after a failed PACP handshake and started it again with INIT_REQ, which
reset the sequence numbers of both ends and dropped every frame taken at ``net_tx`` and not yet
acknowledged (PF-8 in the design review). The RTL of 8afb8f2 replaces the link drop with a resume that
keeps the data link state of both ends (specification, Failed handshake). The change adds two tokens of
the INIT type, a resync state and an answer flag to the transmit link and two decoded ops to the receive
link, and removes the receive link's restart on an own link drop.

The run is ``make final`` (``NUM_CORES`` 10) in a fresh clone of 8afb8f2 with an empty build folder,
2026-12-24 from 21:57 UTC, 2 h 02 min in all. Its flow inputs are those of the release commit, whose
later changes touch only documents, the bench patch, the bench's run list and the message model. It is
the first layout since release 1.1 that ran from an empty folder to the final database in one piece.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 2 min
     - 48,659 cells (release 1.4: 48,568)
   * - floorplan to detailed placement
     - 6 min
     - 55% utilization
   * - clock tree
     - 10 min
     - core_clk registers spread 65.9 ps, 1,594 hold buffers
   * - global route
     - 12 min
     - no overflow, 453,651 um, 2,301 hold buffers
   * - detailed route
     - 57 min
     - 14,133, 1,165, 530, 7 and 0 violations in the passes read, 21.8 GB peak
   * - hold and slew ECO
     - about 8 min
     - 8 hold delay cells, no net over 300 ps of slew at either corner, three route rounds, the
       last with no violation
   * - threshold-voltage swap and transmit window
     - about 20 min
     - 16,775 cells to a higher threshold, one cell swapped for lane 1
   * - finishing
     - 3 min
     - 55,598 standard cells, 12 macros

The clock tree builder's spread on the core_clk registers came out at 65.9 ps against 53.8 ps of skew in
eco-06, and the own clock report reads 326.9 ps of insertion and 75.1 ps of skew on core_clk, inside the
350 and 80 ps limits but with 4.9 ps left on the skew. The hold ECO found 8 endpoints where lay-02 had 26,
and no net came within 20 ps of the slew limit, so it placed no slew buffer.

Own checks, in a clone of the release commit on this build: clock-report (core_clk 326.9 ps insertion,
75.1 ps skew; lane clocks at most 180.0 ps and 23.0 ps; receive capture skew 3.3 and 2.7 ps; SLVT 4.0%
of 55,598 cells), scan-shift (8 chains), power-ratio, xcheck, handoff, model-check, rf-clocks and the
picture (``lay-03-units.png``) passed. The transmit window margins at SS are 10.2 ps of hold and 10.8 ps
of setup on lane 0 and 5.7 and 15.1 ps on lane 1.

Power ratio and leakage
-----------------------

The power ratio reads 12.8% with the release bench, against 9.4% in eco-06, and the idle leakage
1.675 mW against 0.923 mW. The same script with release 1.4's bench patch on this layout reads 9.6% and
0.928 mW. The difference is in the leakage that report_power takes from the dumped states, not in the
layout. In the release bench's idle dump single cells read far above any state of their Liberty tables,
for example ``_45045_`` (AND5x1_ASAP7_75t_SL) at 29.9 uW, whose largest state in the SS table is
0.153 uW, and the XNOR2x2 cells read 28 nW each on average against 3.3 nW with the old dump. Both dumps
come from two-state simulation of the same netlist in the same windows. The bench patch adds checks and
runs in code that the workload and idle runs share, and whether any of it changes their stimulus was not
traced. The cause was not found in this run, so both figures are given and neither is taken as the
design's leakage.

Sign-off
--------

The first ``signoff run --record`` on this build, in a clone of e02d4a5, failed its design check on the
bench list (``bench/runs: 13 runs (at most 12)``), which 0945d57 had grown by one run; fc45d02 folds the
resume runs into the search run. It was stopped once its layout checks had passed. The second, at
53c7e93, was stopped after the kernel ended one of its coverage compiles for lack of memory
(``c++: fatal error: Killed signal terminated program cc1plus``), beside a power-ratio build started by
hand. The third, at 53c7e93 alone on the machine, ended ``SIGNOFF PASS padl: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`` after 2 h 14 min, and wrote runs/signoff.csv::

   setup_slack_ns=0.010773 hold_slack_ns=0.005084 power_mw=46.494 synth_cells=48647

.. list-table::
   :header-rows: 1

   * - figure
     - eco-06
     - lay-03
   * - worst setup (SS), hold (FF)
     - +11.36, +6.26 ps
     - +10.77, +5.08 ps
   * - power at the workload, TT
     - 46.58 mW
     - 46.49 mW
   * - static IR drop
     - 1.08%
     - 1.16%
   * - clock-pin slew at TT
     - 59.6 ps
     - 49.8 ps
   * - coverage, lines and branches
     - 99.4%, 98.7%
     - 99.5%, 98.7%
   * - placed cells
     - 55,943
     - 55,598

The setup slack is 0.2 ps under release 1.1's +11.0 ps, which the targets table asks not to go below.
No ``--release`` run was made, and the power ratio was not run again with the mended script.
