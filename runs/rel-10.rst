rel-10: release 1.2's run
=========================

rel-10 is ``make signoff RUN=rel-10 NUM_CORES=10`` from a fresh clone of commit 34f0761 with an empty
build folder, started 06:53 UTC on 2026-12-23. It ended at 09:38 (2 h 45 min, exit 0) with::

   SIGNOFF PASS padl-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every own check passed on the ECO's final database in the same run: clock report, transmit skew (SS
and FF), scan shift, power ratio, xcheck, hand-off views, model check, margins, picture and rf-clocks,
and the swap's frozen check (``signoff/padl_eco_swap.toml``, 18 of 18 items). ``signoff run
signoff/padl_eco.toml --release`` at the same code on that build: SIGNOFF PASS padl-eco: 30 passed (below).

What changed since rel-09
-------------------------

rel-09 (63404ce) built the same layout and ended SIGNOFF OPEN on the equivalence check alone. Between
63404ce and 34f0761:

* 6a851bb and 34f0761: the patched RTL's resynthesis (``make eco-synth``) hands ABC its logic in the
  order of release 1.1's synthesis (``scripts/abc_order.py``, below), and the pending row
  ``padl-eco:equiv:registers`` is gone.
* a95ff77: the transmit window step's report and ``FLW-0984`` name the cells it swaps (messages only).
* a96fe3a: the tool row's text corrected (five registers of the link and seven of the merge).

Release 1.1's RTL, flow and scripts and every layout stage of the ECO are those of rel-09.

Stages
------

Times from the run's files:

.. list-table::
   :header-rows: 1

   * - stage
     - rel-10
   * - release 1.1's layout (``make final``)
     - final GDS at 07:57, 1 h 04 min; SHA-256 below, equal to rel-09's
   * - stage 1, gates and routing (``eco-gates``)
     - ``5_4_eco.odb`` at 08:37; detailed route 38 min 15 s in seven passes, 13,964, 1,258, 550, 20, 1, 1
       and 0 violations, as in rel-09; ``5_4_eco.odb`` SHA-256 ``67daca86...09364f1``, rel-09's
   * - stage 2, swap and transmit window step (``eco-swap``)
     - 08:53; 16,886 cells swapped in func and judged in shift, the same four transmit-window cells
       (``clkdelay_tx_fwd0_1``, ``_54233_``, ``_48980_``, ``_48975_``) as rel-09
   * - finishing and GDS (``eco-final``)
     - 08:55; the ECO's ``6_final.odb`` SHA-256 ``53eafd47...16814161`` and ``6_final.v``
       ``c2fe8860...26e64585``, both rel-09's
   * - the resynthesis of the patched RTL (``eco-synth``)
     - reference synthesis of release 1.1's RTL and the patched synthesis, 08:58 (about 3 minutes):
       "abc order: input.blif written in the reference's order, 53282 signals (12343 inputs, 7113
       outputs, 40937 gates)"; ``1_2_yosys_eco.v`` SHA-256 ``e27d34e4...`` as in the scratch trial
   * - sign-off ``--record``, swap frozen, own checks
     - 09:24, 09:25, 09:38

Sign-off
--------

``signoff run signoff/padl_eco.toml --record`` (signoff 1.6d), the tool's own lines::

   N/A   lock         (no lock folder beside the clone, so nothing was compared; the tool's path is left out here)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  parasitics   3 of 3 items passed, 101 s
   PASS  electrical   13 of 13 items passed, 101 s
   PASS  slack        42 of 42 items passed, 104 s
   PASS  corners      11 of 11 items passed, 104 s
   PASS  frozen       8 of 8 items passed, 112 s
   PASS  lvs          7 of 7 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  routing      5 of 5 items passed, 568 s
   PASS  macros       7 of 7 items passed, 576 s
   PASS  exceptions   3 of 3 items passed, 606 s
   PASS  constrained  19 of 19 items passed, 607 s
   PASS  clocks       34 of 34 items passed, 607 s
   PASS  sdc          24 of 24 items passed, 607 s
   PASS  crossings    7 of 7 items passed, 656 s
   PASS  drc          3 of 3 items passed, 685 s
   PASS  coverage     3 of 3 items passed, 728 s
   PASS  bench        19 of 19 items passed, 814 s
   PASS  power        7 of 7 items passed, 856 s
   PASS  ir           2 of 2 items passed, 957 s
   PASS  mutants      2 of 2 items passed, 1057 s
   PASS  gatesim      24 of 24 items passed, 1182 s
   PASS  rtl          7 of 7 items passed, 1597 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=48516 die_area_um2=21646 core_area_um2=20988 cell_area_um2=8756.4
            wire_length_um=3.396e+05 power_mw=46.131 period_ns=1 setup_slack_ns=0.012102
            hold_slack_ns=0.005336 timed_endpoints=51649 exceptions=12 excepted_endpoints=11150 ...

Against rel-09 the only check whose verdict moved is equiv (OPEN, 5 of 6 items, to PASS, 6 of 6), and
the only figure that moved is ``synth_cells`` (48,512 to 48,516: the resynthesis maps the unchanged logic
as release 1.1's netlist does). Every other figure of ``runs/signoff.csv`` and every own check's output
(power ratio, clock report, transmit skew, swap report) is rel-09's to the digit, so the figures,
paths and tables of rel-09's record stand for rel-10: power 46.1 mW at the workload, leakage at SS
0.898 mW idle and 0.721 mW in the workload, idle power 1.623 mW (9.5% of 17.034 mW), worst setup
+12.10 ps, worst hold +5.34 ps, lane 0's transmit hold +7.44 ps at SS.

Before and after
----------------

Sign-off's report of rel-10 against rel-09's, item by item: beside the equiv item and the verdict, only
``synth_cells`` (48,512 to 48,516), the synthesised netlist's logic-cell count (45,174 to 45,165), the
bench's run time, the two input files of the resynthesis and the GDS (whose header holds its date), and
the build paths in item texts differ. The own checks' outputs equal rel-09's line for line. So the table
of rel-09's record holds for rel-10; release 1.1's figures are rel-05's sign-off and own checks, its
leakage the rebuilt database's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (rel-05)
     - target of release 1.2
     - rel-10 (as rel-09)
   * - sign-off power at the workload, TT
     - 105.2 mW
     - at most 60 mW
     - 46.13 mW
   * - of it in the register files (Liberty, an estimate)
     - 84.2 mW
     -
     - 25.90 mW
   * - standard-cell leakage at SS, idle window
     - 1.395 mW
     - at least 30% lower
     - 0.898 mW (35.6% lower)
   * - standard-cell leakage at SS, workload window
     - 1.128 mW
     - at least 30% lower
     - 0.721 mW (36.1% lower)
   * - idle leakage: sequential, combinational, clock
     - 0.302, 0.379, 0.714 mW
     -
     - 0.052, 0.125, 0.721 mW
   * - idle standard-cell power at SS, ratio to full load
     - 2.145 mW, 11.7%
     - lower, ratio at most 15%
     - 1.623 mW, 9.5%
   * - full-load standard-cell power at SS
     - 18.339 mW
     -
     - 17.034 mW
   * - register-file power at SS, workload (own script, an estimate)
     - 66.1 mW
     -
     - 7.854 mW
   * - worst setup, every mode and corner
     - +11.0 ps (lane 1 transmit window, SS)
     - no lower
     - +12.10 ps (``tx_data1[24]``, lane 1 transmit window, SS)
   * - worst hold, every mode and corner
     - +2.51 ps (lane 0 transmit window, SS)
     - no lower
     - +5.34 ps (FF, func and shift, scan input of ``frames_tx_count[12]``)
   * - lane 0 transmit hold at SS
     - +2.51 ps
     - not spent
     - +7.44 ps
   * - transmit window margins at SS (hold / setup)
     - lane 0 2.5 / 16.2 ps, lane 1 9.9 / 11.0 ps
     - no lower
     - lane 0 7.4 / 14.0 ps, lane 1 9.9 / 12.1 ps
   * - worst register setup at SS
     - +27.0 ps (``u_core_reset.reset_out`` to ``u_merge.w_data[17]``)
     -
     - +29.06 ps (``net_tx_valid`` to ``frame_count[5]``, an input port); the reset path +29.17 ps in
       the swap's own timing
   * - static IR drop, worst rail
     - 2.16% (VSS)
     - at most 3%
     - 1.14% (VDD), 0.99% VSS
   * - core_clk insertion, skew (own clock report)
     - 320.5 ps, 68.5 ps
     - 350 ps, 80 ps
     - 317.9 ps, 63.7 ps
   * - clock-pin slew at TT
     - 52.4 ps
     - 60 ps
     - 52.3 ps
   * - SLVT share
     - 8.3%
     - at most 28%
     - 4.0%
   * - cells, cell area
     - 55,082, 8,749 um2
     -
     - 55,105, 8,756 um2

rel-09's record gives the register-file paths at SS and FF in both modes and release 1.1's worst
register path; the final database they were read from has rel-10's SHA-256.

``--release``
-------------

``signoff run signoff/padl_eco.toml --release --out build/signoff/padl-eco-release`` on rel-10's build,
from a clone of e60fa76 (34f0761's code with the run's ``runs/signoff.csv``) placed beside the lock
folder, 09:44 to about 10:25::

   SIGNOFF PASS padl-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Under the release bars ``lock`` passed (2 of 2 items) and ``record`` passed (23 of 23 items, the
figures of ``runs/signoff.csv``); ``mutants`` passed by the design's own bench with survivors 26, 29 and
99 (a busy term or a register-file read enable held high), as in rel-09 and release 1.1, which the
unit-check extra bench catches. Every other check read as in the ``--record`` run.

The resynthesis in release 1.1's order
--------------------------------------

rel-09 ended SIGNOFF OPEN on the tool row ``padl-eco:equiv:registers``: 12 registers of the receive
core undecided at equiv's 50,000 conflicts. Read from rel-09's two netlists with
``scripts/equiv_cones.py`` (``--all``), only 8,422 of the 12,251 registers in both had a next-state
cone built alike in release 1.1's netlist and in the resynthesis of the patched RTL, although the patch
adds no logic: only 24 clock-gate cells, their clocks and the test enable's wiring. The undecided
registers each sum a CRC parity of 34 to 79 registers (or the merge's token CRCs behind word selects)
whose two XOR trees share 1 or 2 of their 18 to 92 partial sums.

Trials in scratch copies of the checkout, each a ``make eco-synth`` with the netlist compared by cone
(nothing of them is committed but the final scripts):

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - resynthesis
     - register cones built as in release 1.1's netlist
   * - release 1.1's RTL through the ECO's synthesis (its sources under ``build/eco/src``)
     - 12,259 of 12,259
   * - the patch as committed
     - 8,422 of 12,251, as in rel-09's netlist
   * - the gates alone, with the test enable tied low in the wrapper
     - 8,840 of 12,250
   * - the test enable's ports alone, with no gate
     - 9,210 of 12,250
   * - release 1.1's RTL, with the netlist written as JSON before ABC
     - 6,852 of 12,250

Any change to the design, even one that adds no logic, and even writing it out (Yosys sorts the design
when it writes JSON), reorders the file in which Yosys hands ABC the combinational logic, and ABC's
result follows that order. ABC's input for the patched RTL held the same 12,343 inputs, 7,113 outputs
and 40,937 gates as release 1.1's, with the inputs of some symmetric gates swapped.

``make eco-synth`` therefore first synthesises release 1.1's RTL again in a variant of its own
(``eco_ref``), keeping ABC's input (``abc_order_ref.blif``) and, after ABC, the netlist as JSON, which
names the flip-flops, macros and ports behind ABC's inputs. The patched synthesis then calls ABC through
``scripts/abc_order.py`` (``abc -exe``, set in ``flow/scripts/synth.tcl``): it matches every signal of
the patched design's ABC input to one of the reference's, by the cell or port that drives it and the
gates above it (a symmetric gate's inputs in either order), writes the file in the reference's order
with the patched design's signal numbers, checks that the file lists the patched design's own inputs,
outputs, constants and gates, and only then runs ABC. It stops if any signal is unmatched or the check
fails. ABC maps the patched design's own logic; only the order of its input is release 1.1's. Without
the variables, as in release 1.1's synthesis, ``abc`` runs as before: release 1.1's ``1_2_yosys.v`` kept
its SHA-256 (``c7f51a5e...f697``) in a scratch rebuild and in this run.

Seen to fail: a reference with one AND gate turned into an OR stopped the wrapper ("25 signals of the
reference unmatched, 25 of this design's left over"), and a written file with one gate's inputs swapped
stopped its check ("differs from this design's in its gates"). On rel-09's final database the ordered
resynthesis passed equiv (6 of 6 items, 20 s) and size.

What failed or went unchecked
-----------------------------

* The ``lock`` check is N/A inside the run's clone (no lock folder beside it); ``--release`` ran from a
  clone beside the lock folder and judged it (above).
* Stage 1 still routes every signal net again inside release 1.1's guides; 16,394 nets' wires differ
  from release 1.1's, where the ECO asks for the changed nets alone. Probe drt-03 shows the router
  marking 1,101 spacing faults on release 1.1's untouched final database, most of them between the
  clock trees' first-level nets and the rails, and mending none; that is what stopped every stage 1
  that kept release 1.1's wires.
* Clock cells keep their flavour (0.721 of the 0.898 mW idle leakage), as in rel-09.
* The swap's 0.05 ps slack tolerance covers a 0.01 ps shortfall whose cause is not found, as in rel-09.
* The resynthesis takes over release 1.1's order only where the patched logic equals release 1.1's, as
  it does for this patch; a patch that changes logic would stop ``make eco-synth`` with the wrapper's
  error and needs another way to the same end.
