vts-01: setup threshold ECO on lay-04's final database
======================================================

lay-04 ended 3.5 ps under release 1.1's worst setup slack of +11.0 ps at SS. Its worst path is the
input budget of ``net_tx_sof`` into the enable of the transmit branch's clock gate ``_81409_``, whose
clock pin sits about 124 ps ahead of the budget's reference register. The flow
repairs setup to zero margin, and its threshold-voltage swap only raises thresholds, so nothing took
the path past +11.0 ps.

``flow/scripts/vt_setup.tcl`` lowers thresholds for setup on a routed database. It changes masters only,
between twins of one footprint (R to L, L to SL), and each cell takes one step at most. Starting from
the worst endpoint below the target at SS (``ECO_SETUP_TARGET``, 14 ps), each data cell of the
endpoint's worst path is tried in turn and timed again incrementally, and the one that gains most is
kept if the setup shortfall summed over all endpoints below the target falls and no guard breaks.
The guards are hold at FF and SS no lower than the lower of its own value before and 5 ps
(``ECO_SETUP_HOLD_FLOOR``), setup at FF no lower than its own value or the target, and no pin on the
cell's nets over 300 ps of slew at any corner. Flops, clock gates, tree cells, every cell with a pin on
a clock, and the transmit ports' fan-in with the other loads of its nets are held, so no clock-pin
slew and no transmit margin can move. Like ``vt_swap.tcl``, the script chooses in ``func``
(``ECO_SETUP_MODE``), and a second session judges the list in ``shift`` (``ECO_SETUP_LIST``) on the
same input. Where the two lists differ, a third session with ``ECO_SETUP_CHOOSE=0`` would judge
shift's list in func again.

Run
---

lay-04's ``6_final.odb`` was copied to ``build/padl/results/asap7/padl/base/6_final_lay04.odb`` in a
worktree of 150376b, and the two sessions ran through the flow's ``run`` target on four threads,
2026-12-25 from 15:27 UTC, with ``ECO_SETUP_SPEF`` naming the extraction that an earlier pass of the
same script wrote on the same database::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/padl NUM_CORES=4 run \
     RUN_SCRIPT=$PWD/flow/scripts/vt_setup.tcl RUN_LOG_NAME_STEM=6_2_vt_setup_func ECO_SETUP_MODE=func \
     ECO_SETUP_INPUT=.../6_final_lay04.odb ECO_SETUP_OUTPUT=.../6_2_vt_setup_func.odb \
     ECO_SETUP_SPEF=.../6_2_vt_setup.spef ECO_SETUP_REPORT=.../6_2_vt_setup.txt

The shift session took the same arguments with ``ECO_SETUP_MODE=shift``,
``ECO_SETUP_LIST=.../6_2_vt_setup_func.odb.swaps`` and its own output. The func session took 2 min 43 s
and the shift session 2 min 34 s, nearly all of it in reading the libraries, database and parasitics.
The earlier func pass, which extracted, took 2 min 58 s. The func session's log::

   [INFO FLW-1011] vt setup: func baseline read, 1 endpoints below 14.0 ps at SS, worst 6.54 ps at _81409_/ENA
   [INFO FLW-1016] vt setup: input1009 to BUFx3_ASAP7_75t_SL, 7.07 ps gained at _81409_/ENA, 1 endpoints left below the target
   [INFO FLW-1016] vt setup: place4534 to BUFx2_ASAP7_75t_SL, 4.48 ps gained at _81409_/ENA, 0 endpoints left below the target

Shift kept both swaps. Of the fifteen cells on the path, three are LVT (``input1009``, ``place4570``,
``place4534``) and the other twelve are SLVT already. The first two swaps reached the target, so
``place4570`` was not needed. With all three corners loaded the session reads the path 1.0 ps worse
than sign-off does (6.54 ps against 7.50 ps). A session with the slow corner alone read 7.50 ps before
and 19.04 ps after, as sign-off does.

.. list-table::
   :header-rows: 1

   * - cell
     - from
     - to
     - gain at ``_81409_/ENA``, SS
   * - ``input1009``
     - BUFx3_ASAP7_75t_L
     - BUFx3_ASAP7_75t_SL
     - 7.07 ps
   * - ``place4534``
     - BUFx2_ASAP7_75t_L
     - BUFx2_ASAP7_75t_SL
     - 4.48 ps

The shift session's output went to ``6_final.odb`` beside lay-04's ``6_final.gds`` and ``1_2_yosys.v``.
Against lay-04's database it has the same 155,309 instances at the same places and the same wires on
all 56,385 nets, and only these two masters differ.

Sign-off
--------

``signoff run signoff/padl.toml --only slack,electrical,clocks,corners,parasitics`` ran on the ECO's
database (``--out build/signoff/vts``, 8 min 48 s) and on lay-04's unchanged database in the same place
(``--out build/signoff/vts-before``, 7 min 10 s). Both ended ``SIGNOFF PARTIAL`` with all five checks
passed. Of the 103 items, only ``setup/func/SS`` changed::

   before: 0.007498 ns (at least 0), net_tx_sof to _81409_/ENA
   after:  0.019044 ns (at least 0), net_tx_sof to _81409_/ENA

.. list-table::
   :header-rows: 1

   * - figure
     - lay-04
     - vts-01
   * - worst setup, SS, every mode
     - +7.498 ps (``net_tx_sof`` to ``_81409_/ENA``)
     - +13.605 ps (output setup of ``tx_data0[4]``)
   * - worst register setup, SS, func
     - +7.498 ps
     - +19.044 ps
   * - worst setup, SS, shift
     - +2,553.0 ps
     - +2,553.0 ps
   * - worst hold, FF, func and shift
     - +4.093 ps
     - +4.093 ps
   * - worst slew, SS and FF
     - 298.1, 263.0 ps
     - 298.1, 263.0 ps
   * - worst capacitance, SS
     - 12.82 fF (at most 23.04)
     - 12.82 fF
   * - clock-pin slew at TT, core_clk skew, port skew
     - 51.245, 66.6, 25.3 ps
     - 51.245, 66.6, 25.3 ps
   * - SLVT share of 56,099 standard cells
     - 4.18% (2,346)
     - 4.19% (2,348)

The block's worst setup is now lane 0's transmit window, which the ECO leaves alone, at +13.6 ps.

Not checked
-----------

DRC and LVS were not run, because lay-04's GDS still holds the LVT layouts of the two cells and is not
this database's. A new GDS, netlist and SPEF must come from the finishing stage. Placement, routing,
antenna, power, IR drop, equivalence, gate-level simulation and the project's own checks (clock report,
transmit skew, scan shift, idle power ratio) were not run either. The two swapped cells add a little
leakage that no run has measured. The hold endpoint at +4.1 ps at FF (``desc_crc_mem[29][1]`` SI)
already lay under the script's 5 ps floor, so the guard held it to its own value, and it did not move.
