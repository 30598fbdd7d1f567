rel-09: release 1.2's run
=========================

rel-09 is ``make signoff RUN=rel-09 NUM_CORES=10`` from a fresh clone of commit 63404ce with an empty
build folder, started 01:42 UTC on 2026-12-23 on a new machine. rel-08, the same command at the same
commit started 22:25 UTC on 2026-12-22, was ended by a stop of the machine while it ran the transmit
window step, and left no sign-off; what it had built is compared below. The trials further down ran
beside rel-08 in the development checkout, on the rebuild of release 1.1 that rel-07's record
describes, and decided what 63404ce carries.

The run ended after 3 h 06 min (exit 0) with::

   SIGNOFF OPEN padl-eco (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

Release 1.2 is therefore **not signed off**: the one open item is the tool row ``padl-eco:equiv:registers``
(below). Every other check of sign-off and every own check passed on the ECO's final database.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - rel-09
   * - release 1.1's layout (``make final``)
     - 1 h 13 min; SHA-256 below, equal to rel-08's and rel-07's
   * - stage 1, gates and routing (``eco-gates``)
     - 43 min; 24 gates placed by their macros' clock pins, ``clkdelay_mem_0`` taken out; detailed
       route in seven passes, 13,964, 1,258, 550, 20, 1, 1 and 0 violations (``DRT-0199``);
       ``5_4_eco.odb`` SHA-256 ``67daca8651b0d030828af59bf9ad6e5b39b5835ba37bd06ff68446a0b09364f1``,
       the same as rel-08's (first and last eight digits, which is all that survived rel-08's stop) and
       the development run's at twelve threads
   * - stage 2, swap (``eco-swap``)
     - 214 s in func, 106 s to judge the list in shift; 16,886 cells, 18 taken back by the slew guard
       (``FLW-0972``); then the transmit window step, 4 cells, judged alone at SS, TT and FF; frozen
       check PASS
   * - finishing, GDS and the patched RTL's synthesis (``eco-final eco-synth``)
     - 4 minutes
   * - sign-off (28 minutes), equiv rest, swap frozen, own checks
     - 49 minutes

The swap's own report in func (the shift run judged the same list: the same hold figures, setup over
2.5 ns, no swap taken back)::

   corner   check      before      after  endpoint
   slow     setup       28.63      29.17  u_rx_core.u_merge.w_data[17]$_DFF_P_/D
   slow     hold        16.27      17.44  u_tx_core.u_tx_link.frames_tx_count[12]$_SDFFE_PN0P_/SI
   fast     setup      100.08     100.08  u_rx_lane1.captured[6]$_DFF_N_/D
   fast     hold         3.06       5.34  u_tx_core.u_tx_link.frames_tx_count[12]$_SDFFE_PN0P_/SI
   slack in ps, transmit ports left out

   clock                insertion                skew            pin slew      port registers
   core_clk       317.9     317.9      63.8      63.7      52.8      52.3      18.3      18.3
   aclk           295.0     294.9       5.7       5.7      12.6      12.5       3.0       3.0
   tx_clk         179.0     178.8      27.8      27.6      39.9      39.3       8.5       8.5

   group          from   to        cells
   combinational  L      R          2712
   combinational  SL     L           233
   combinational  SL     R          2163
   sequential     L      R         11778
   SLVT share 4.0% of 55105 cells with a Liberty view
   held cells: 860, masters refused for their footprint: 0
   swaps taken back for the 300.0 ps slew guard: 18

   frozen: 5_5_swap_tx.odb against 5_4_eco.odb
   frozen: 1295071 DEF lines compared, 16890 components with another threshold flavour
   frozen: PASS

The transmit window step chose, at SS in func::

   lane  cell                             from                   to                          hold     setup
   0     (start)                                                                             2.50     16.25
   0     clkdelay_tx_fwd0_1               HB1xp67_ASAP7_75t_L    HB1xp67_ASAP7_75t_SL        7.44     12.17
   0     _54233_                          INVx1_ASAP7_75t_R      INVx1_ASAP7_75t_SL          7.44     13.98
   1     (start)                                                                             9.91     10.21
   1     _48980_                          INVx1_ASAP7_75t_R      INVx1_ASAP7_75t_L           9.91     11.03
   1     _48975_                          INVx1_ASAP7_75t_R      INVx1_ASAP7_75t_L           9.91     12.10

and its judges, each corner in a session of its own, passed (slack at the lane's worst pin, before and
after, ps): SS lane 0 hold 2.50 to 7.44 and setup 16.25 to 13.98, lane 1 9.91 to 9.91 and 10.21 to
12.10; TT lane 0 15.76 to 18.58 and 20.52 to 18.98, lane 1 21.15 and 16.06 to 17.25; FF lane 0 21.83 to
23.50 and 23.08 to 21.96, lane 1 26.44 and 19.36 to 20.03. All four cells go to a lower threshold than
they had, against the swap's direction; their leakage is in the figures below. Of the 16,890 cells
with another flavour, 16,886 therefore have a higher threshold and four a lower one.

Sign-off
--------

``signoff run signoff/padl_eco.toml --record`` (signoff 1.6d), the tool's own lines::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no lock folder beside the clone, so nothing was compared; the tool's path is left out here)
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  crossings    7 of 7 items passed, 89 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  macros       7 of 7 items passed, 92 s
   PASS  parasitics   3 of 3 items passed, 98 s
   PASS  electrical   13 of 13 items passed, 99 s
   PASS  slack        42 of 42 items passed, 100 s
   PASS  corners      11 of 11 items passed, 100 s
   PASS  frozen       8 of 8 items passed, 110 s
           note: placement: frozen.except allows 1 changes
           note: logic: frozen.except allows 12 changes
           note: clock_tree: frozen.except allows 38 changes
   PASS  lvs          7 of 7 items passed, 160 s
   OPEN  equiv        5 of 6 items passed, 498 s
           error registers: 12 of 12286 registers' next states are undecided: u_rx_core.u_link.second_error,
           u_rx_core.u_link.second_sof, u_rx_core.u_link.second_term[6], u_rx_core.u_link.second_term[7],
           u_rx_core.u_link.second_term[8] and 7 more [open: tool: ...]
   PASS  routing      5 of 5 items passed, 612 s
   PASS  clocks       34 of 34 items passed, 755 s
   PASS  exceptions   3 of 3 items passed, 756 s
   PASS  constrained  19 of 19 items passed, 756 s
   PASS  sdc          24 of 24 items passed, 756 s
   PASS  bench        19 of 19 items passed, 766 s
   PASS  coverage     3 of 3 items passed, 770 s
   PASS  drc          3 of 3 items passed, 817 s
   PASS  mutants      2 of 2 items passed, 1024 s
   PASS  power        7 of 7 items passed, 1038 s
   PASS  gatesim      24 of 24 items passed, 1057 s
   PASS  ir           2 of 2 items passed, 1133 s
   PASS  rtl          7 of 7 items passed, 1699 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN padl-eco (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

The goals: ``power_mw`` 46.131 (at most 60), ``setup_slack_ns`` 0.012102 (at least 0.011),
``hold_slack_ns`` 0.005336 (at least 0.00251), ``die_area_um2`` 21646, ``bench_words_per_cycle`` 1,
``bench_replay_latency_cycles`` 7. frozen's figures: 24 cells added, 1 removed, 16,890 resized, none
moved, 16,394 nets rerouted.

The run's clone had no lock folder beside it, so ``lock`` was not applicable there. ``signoff lock`` and
``signoff run signoff/padl_eco.toml --only lock`` in the development checkout, whose bench, model and
pending list are those of 63404ce, passed (``LOCK PASS``; 0 of 4 locked files missing or changed, 0
pending rows off the locked list).

``scripts/equiv_rest.sh`` on the run's leftover miter printed ``UNSATISFIABLE`` and ``EQUIV REST PASS:
every output of build/signoff/padl-eco/equiv/abc.rest.aig proved``. ``signoff run
signoff/padl_eco_swap.toml --only frozen`` passed 18 of 18 items: stage 2 changed no port, pin, pin
order, outline, placement, nor any of M1 to M7 and V1 to V6.

After the run, ``signoff run signoff/padl_eco.toml --release --out build/signoff/padl-eco-release`` in the
run's clone, on its build, ended::

   ERROR equiv        5 of 6 items passed, 542 s
           error registers: 12 of 12286 registers' next states are undecided: u_rx_core.u_link.second_error, ...
   PASS  mutants      2 of 2 items passed, 708 s
           note: survivor 26 (all): .../eco/src/rtl/padl_rx_core.v:295: u_rx_core.u_stream.busy stuck at 1 ...
           note: survivor 29 (all): .../eco/src/rtl/padl_sram_128x64.v:30: u_tx_core.u_replay_buffer.read_select[7] stuck at 1 at pin ren_in of u_tx_core.u_replay_buffer.u_tc1_bank3.u_macro
           note: survivor 99 (control): .../eco/src/rtl/padl_rx_stream.v:247: u_rx_core.u_stream.bf_valid stuck at 1 ...
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL padl-eco (not signed off): 28 passed; failed: equiv; not applicable: lock, antenna, rebuilt, levels, faults

The release bars accept nothing open, so the tool row fails there, as review finding PR-4 expected; no
release pass is claimed. Under the bars the mutants count the design's own bench alone: 93.3% of 30
(28 caught, one proved equivalent) and 95% of 20 in control. Survivors 26, 29 and 99 are caught by the
extra benches in the recorded run (100% and 100%), each by the unit checks bench
(``tests/cases/padl_unit_checks.sv``, run ``test=idle``, from the mutants' logs): 29 holds a
replay-buffer read enable high in idle, which no port shows, and 26 and 99 hold the receive core's
busy term high in idle. This is the weakness that the release notes list for
release 1.1's survivors 25, 28 and 99 (the patched RTL numbers its mutants afresh), and it stands. The record check compared the run's 23 figures
with ``runs/signoff.csv`` and passed.

Own checks on the ECO's database
--------------------------------

All passed in the run: the clock report and transmit skew (below), scan shift (8 chains, 12,247 flops,
1,983 shift cycles, no mismatch, on the final netlist), power ratio (below), four-state (``XCHECK
PASS`` on the patched RTL and its synthesised netlist, 2,000 cycles after reset), the hand-off views and
the model check, ``doc/margins.rst`` written from rel-09, the picture (``rel-09-units.png``) and
``rf-clocks`` on the patched RTL and the final netlist, in the workload and in idle: every port's
clock edges equal its accesses, for example 384 of 384 on ``u_tc0_bank0`` of the replay buffer and 820
of 820 on ``u_tc1_bank0`` of the receive buffer in the workload.

::

   core_clk insertion, 7583 sinks                    317.9    350ps  PASS
   core_clk skew                                      63.7     80ps  PASS
   aclk insertion, 105 sinks                         294.9    350ps  PASS
   aclk skew                                           5.7     80ps  PASS
   rx_clk0 insertion, 1407 sinks                     180.1    350ps  PASS
   rx_clk0 skew                                       22.5     80ps  PASS
   rx_clk1 insertion, 1407 sinks                     169.9    350ps  PASS
   rx_clk1 skew                                       24.2     80ps  PASS
   tx_clk insertion, 1793 sinks                      178.8    350ps  PASS
   tx_clk skew                                        27.6     80ps  PASS
   lane 0 receive capture skew, 32 flops               6.9     80ps  PASS
   lane 1 receive capture skew, 32 flops               4.8     80ps  PASS
   SLVT share of 55105 standard cells                  4.0      28%  PASS

   transmit skew (lane, corner, pins, earliest, latest, bounds, hold and setup margin)
   0      SS       32     -44.6       4.8     -52.0      18.8      7.4     14.0  PASS
   1      SS       32     -42.1       6.7     -52.0      18.8      9.9     12.1  PASS
   0      FF       32     -28.5      -3.2     -52.0      18.8     23.5     22.0  PASS
   1      FF       32     -25.6      -1.2     -52.0      18.8     26.4     20.0  PASS

   window      sequential combinational     clock     macro     cells  annotated
   idle             0.378         0.132     1.113     1.547     1.623     100.0%
   workload         6.756         4.462     5.815     7.854    17.034     100.0%
   power in mW at the slow corner, annotated pins from the simulation in percent

   window      sequential combinational     clock     cells               L               R              SL
   idle             0.052         0.125     0.721     0.898   1213    0.023  51711    0.120   2181    0.754
   workload         0.056         0.079     0.587     0.721   1213    0.019  51711    0.094   2181    0.607
   standard-cell leakage in mW at the slow corner, by group, and cell count and leakage by threshold flavour
   power ratio: idle over full standard-cell power 9.5% (limit 15%)  PASS

Before and after
----------------

Release 1.1's figures are rel-05's sign-off and own checks; its leakage is the rebuilt database's, as
pwr-01's record read it (the database's SHA-256 is the same in rel-09).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (rel-05)
     - target of release 1.2
     - rel-09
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

Paths into and out of the register files, from ``scripts/macro_paths.tcl`` (one corner a session, 5%
derate, worst slack) on rel-09's final database, after the run, against release 1.1's final database
(pwr-01's record, the same SHA-256):

.. list-table::
   :header-rows: 1

   * - paths
     - SS func, before / after
     - FF func, before / after
     - shift (SS hold, FF hold), before / after
   * - into the macros, setup
     - 453.8 / 319.9 ps
     - 653.2 / 605.4 ps
     - over 9 ns
   * - into the macros, hold
     - 71.1 / 85.1 ps
     - 12.8 / 18.7 ps
     - 71.1 / 85.1 ps, 12.8 / 18.7 ps
   * - out of the macros, setup
     - 619.7 / 608.2 ps
     - 641.9 / 637.2 ps
     - over 9 ns
   * - out of the macros, hold
     - 120.5 / 123.4 ps
     - 140.2 / 142.7 ps
     - 120.5 / 123.4 ps, 140.2 / 142.7 ps

Macro-input hold at FF (the case of review finding PR-1) rose from 12.8 to 18.7 ps, so no step of its
own was needed for the macro pins.

Release 1.1's worst register path, ``u_core_reset.reset_out`` to ``u_merge.w_data[17]``: the swap did
not have to leave that cone alone by rule, but its guard (an endpoint keeps 30 ps of setup, or its old
slack if lower) left every cell on the path and the endpoint flop in their flavour. The path reads
+29.17 ps at SS in the swap's own timing after the swap (+28.63 before; +27.0 in rel-05's sign-off).

What failed or went unchecked
-----------------------------

* equiv stays open on its tool row: 12 registers undecided at equiv's fixed 50,000 conflicts (retried
  in this run, signoff 1.6d): ``second_error``, ``second_sof`` and ``second_term[6]``, ``[7]``, ``[8]`` of
  ``u_rx_core.u_link``, and ``nac_valid[0]``, ``[2]``, ``token_crc_ok[0]``, ``[2]``, ``[3]`` and
  ``token_good[0]``, ``[2]`` of ``u_rx_core.u_merge`` (equiv/points.txt; earlier versions of this record
  and of the README named all twelve as the link's). ``scripts/equiv_rest.sh`` proved the leftover
  miter. The run therefore ends SIGNOFF OPEN, and release 1.2 is not signed off. A trial after the run,
  in a scratch copy of the run's clone and build, resynthesised the patched RTL with
  ``SYNTH_HIERARCHICAL=1`` (six modules kept, the receive link not among them) and ran ``signoff run
  signoff/padl_eco.toml --only equiv`` against rel-09's final database: 14 registers undecided, a
  different set (``second_term[10]`` and ``[11]`` in place of ``[6]`` and ``[7]``, and nine of the merge's
  bits), so keeping hierarchy does not settle them. Nothing of the trial is committed.
* Why they stay undecided, read from rel-09's two netlists with ``scripts/equiv_cones.py
  build/padl/results/asap7/padl/base/1_2_yosys.v build/padl/results/asap7/padl/eco/1_2_yosys_eco.v
  build/signoff/padl-eco/equiv/points.txt``: each link register sums a parity of 34 to 79 registers
  (``u_rx_core.u_merge.w_data``), built of XOR2 and XNOR2 cells in both netlists, but of the 18 to 92
  partial sums of three or more registers in each released tree only 1 or 2 appear in the resynthesised
  one, so the sweep merges almost nothing and is left with a single wide parity. The other 13 bits of
  ``second_term`` (parities of 22 to 35 registers) share as little and were decided, so the width
  decides. The merge's bits hold the tokens' CRC-16 behind word selects (258 registers in the cone),
  which the script does not break down. The script reads these figures; it proves nothing.

::

   register | registers in its cone | XOR2 cells summing registers, released / resynthesised | sums of three or more registers in both
   u_rx_core.u_link.second_error | 79 | 151 / 161 | 2 of 92
   u_rx_core.u_link.second_sof | 74 | 151 / 161 | 2 of 92
   u_rx_core.u_link.second_term[6] | 35 | 34 / 34 | 1 of 20
   u_rx_core.u_link.second_term[7] | 35 | 34 / 34 | 1 of 20
   u_rx_core.u_link.second_term[8] | 34 | 33 / 33 | 1 of 18
   u_rx_core.u_merge.nac_valid[0] | 258 | 0 / 0 | 0 of 0
   (the other merge bits read the same)

* Stage 1 routes every signal net again inside release 1.1's guides, where the ECO asks for the changed
  nets alone; 16,394 nets' wires differ from release 1.1's. Routing only the changed nets failed three
  ways (pwr-01's cut-down copy, rel-07's whole block with the wires kept, and that with access points
  made anew), and the cause of the pin spacing markers is not found.
* Clock cells keep their flavour (pwr-01's trial cost an input-port path 5 ps), so 0.721 mW of the
  0.898 mW idle leakage stays in the clock trees.
* The swap's 0.05 ps slack tolerance stands in for a cause that was not found (see the swap trial).
* ``lock`` was not applicable inside the run (no lock folder beside the clone); it passed in the
  development checkout at the same content.
* ``FLW-0984``'s message and the step's report heading say "delay cells" though the step also swaps
  inverters on the worst pins' paths.

Release 1.1 rebuilt
-------------------

rel-09's base stages (release 1.1's RTL, scripts and flow, ten threads, 1 h 13 min to the final
database) gave the same SHA-256 as rel-08's and rel-07's base stages and the development rebuild
(rel-07's record)::

   c7f51a5e120395bedcba120cd5dc1cb9228d1c87572b4084fac5bc35bd5ef697  1_2_yosys.v
   2402034767e34c6dbb69dfdb0aa8a95c67154f3eb70ed30f458dcad2505419e3  3_place.odb
   385fea80f905ddeb477cb3f12c440556a2c7e57b509155b64dedc914e6352248  4_cts.odb
   c5552f0737df1ab1829e7944d671efb594b708a92bcd33e875488b33b4a5c97e  5_route.odb
   c5552f0737df1ab1829e7944d671efb594b708a92bcd33e875488b33b4a5c97e  6_final.odb
   b55584bb18e3507391a68e847e27a451073e21b9a9e43618f28913e8cf28a746  6_final.v
   3b863a01cbc53211d8b6f588de64d5df964cf287b1fedc0daa7f865d52149d4f  route.guide

The detailed route went through the passes of rel-05's record (14,039, 1,286, 517, 17, 3, 3 and 0
violations). rel-06's own values were never recorded, as rel-07's record says.

Trials before the run
---------------------

Own transmit timing against sign-off's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A session with the slow corner alone, the swap's extraction (``extract_parasitics`` with the platform's
rules) and the func constraints read the worst transmit hold and setup at each lane's pins. On the
rebuilt release 1.1 database it read +2.510 ps hold (``tx_data0[9]``) and +11.008 ps setup
(``tx_data1[25]``), and on the full reroute's stage-1 database +2.118 and +11.162 ps: sign-off's
figures of rel-05 and of rel-07's development sign-off to the femtosecond. The trials below use it to
judge the transmit window without a sign-off run.

Stage 1 routed inside release 1.1's guides (``ECO_RF_ROUTE=guided``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole-block mode's guide handling (release 1.1's ``route.guide`` read back, the 78 changed nets and
23 nets whose guides miss a pin routed globally again, 55,401 nets with guides), then every signal wire
removed and the router run on the whole block, as ``signoff help closing`` describes for an ECO that
stops on DRT-1231. ``make eco-gates NUM_CORES=12`` at the content of 2d81acd: seven passes, 13,964,
1,258, 550, 20, 1, 1 and 0 violations, 46 min 48 s of detailed routing, 25.0 GB peak; the full reroute
along a new global route gave 13,729 to 0 in seven passes, and release 1.1's own route 14,039 to 0.
2d81acd's commit message gives "7,119 -> 0" and 37 min: the first figure is the router's progress count
at the end of its first pass, not the pass's total (``DRT-0199``), and the time was misread.

Transmit margins at SS after stage 1, worst pin of each lane (own session as above):

=====================  ============  =============  ============  =============
database               lane 0 hold   lane 0 setup   lane 1 hold   lane 1 setup
=====================  ============  =============  ============  =============
release 1.1 (rebuilt)  +2.51         +16.21         +9.85         +11.01
full reroute (fresh)   +2.12         +17.04         +9.98         +11.16
guided                 +2.50         +16.25         +9.91         +10.21
=====================  ============  =============  ============  =============

Neither route keeps both transmit figures: the guides bring lane 0's hold back to release 1.1's, but
lane 1's setup falls 0.8 ps below release 1.1's +11.0. Both reroute every signal net.

The swap on the guided database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The swap of 2d81acd took back all 14,973 cells of its first batch: one register endpoint,
``u_rx_core.u_merge.w_data[17]``, read 29.20 ps against its own 29.21 ps before the swap, with the
cells of its path and cone already taken back, and the batch was halved until nothing was left. The
cause was not found; a swapped flop on the launch clock's leaf, whose pin load the culprits leave out,
is the likely one. 63404ce lets an endpoint read 0.05 ps below its guard. With it the same database
kept 14,503 of the first batch and 16,886 swaps in all, in func and shift alike.

The slew guard
~~~~~~~~~~~~~~

rel-07's development sign-off failed electrical on ``_60511_`` (OAI22x1, swapped SLVT to RVT) and its
load ``_60512_/D``, at 321.5 and 324.7 ps against Liberty's 320. The swap now takes back a cell whose
own pins, or the pins of a net that it drives, read over 300 ps. Run again on the full reroute's stage-1
database, it took back six cells (``FLW-0972`` in four batches), ``_60511_`` among them, and left
``_60511_`` SLVT; 16,961 cells were swapped in func against 16,965 before.

The transmit window step
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/eco_tx_window.tcl`` runs after the swap. With the slow corner alone it swaps, one at a
time, a delay cell of a lane's forwarded clock or a cell on the path of the lane's worst pin, to the
flavour that widens the lane's narrower margin (or else its wider one) by at least 0.5 ps, while
neither margin falls below the lower of its own and 12.0 ps (1 ps above release 1.1's worst setup).
A session for each of SS, TT and FF alone then reads the chosen database and fails when a lane's
margin falls below that floor. On the full reroute's swapped database (63404ce's content):

::

   transmit window, delay cells of the forwarded clocks chosen at SS in func (floor 12.0 ps)
   lane  cell                             from                   to                          hold     setup
   0     (start)                                                                             2.12     17.04
   0     clkdelay_tx_fwd0_1               HB1xp67_ASAP7_75t_L    HB1xp67_ASAP7_75t_SL        7.06     12.96
   1     (start)                                                                             9.98     11.16
   1     _48980_                          INVx1_ASAP7_75t_R      INVx1_ASAP7_75t_L           9.98     11.75
   slack in ps at the lane's worst pin; the lane keeps its cells once no swap widens its narrower margin, or else its wider one, by 0.5 ps

   transmit window at slow in func, before and after the delay cells' swap (floor 12.0 ps)
   lane       hold               setup            verdict
   0          2.12      7.06     17.04     12.96  pass
   1          9.98      9.98     11.16     11.75  pass
   slack in ps at the lane's worst pin, before and after

   transmit window at typical in func, before and after the delay cells' swap (floor 12.0 ps)
   lane       hold               setup            verdict
   0         15.47     18.28     20.84     18.51  pass
   1         21.20     21.20     16.64     16.87  pass
   slack in ps at the lane's worst pin, before and after

   transmit window at fast in func, before and after the delay cells' swap (floor 12.0 ps)
   lane       hold               setup            verdict
   0         21.52     23.20     23.06     21.67  pass
   1         26.48     26.48     19.75     19.81  pass
   slack in ps at the lane's worst pin, before and after

A forwarded clock's latency in OpenSTA is not renewed after ``swapMaster`` on a cell of its source path
until the arrivals are invalidated: a first trial read every delay-cell swap as 0.00 ps. The step
invalidates delays and arrivals after every swap, and each judge reads the written database in a
session of its own.

Seen to fail: the judge at SS, given a database with ``clkdelay_tx_fwd0_0`` swapped LVT to RVT and
its list, ended with ``FLW-0986`` and this report::

   transmit window at slow in func, before and after the delay cells' swap (floor 12.0 ps)
   lane       hold               setup            verdict
   0          2.12     -5.30     17.04     23.52  FAIL
   1          9.98      9.98     11.16     11.16  pass
   slack in ps at the lane's worst pin, before and after

   [ERROR FLW-0986] tx window: a lane's margin at slow fell below its floor
   Error: eco_tx_window.tcl, 187 FLW-0986
