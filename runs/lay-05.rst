lay-05: lay-04 with the setup step
==================================

lay-04 signed off release 1.6 with a worst setup slack of +7.5 ps at SS, on the input budget of
``net_tx_sof`` into the enable of the transmit branch's clock gate ``_81409_``, below release 1.1's
+11.0 ps. vts-01 showed on a copy of lay-04's final database that two buffers of that path taken from
LVT to SLVT lift it to +19.0 ps, with no cell moved and no wire changed. 0b2ceb2 makes that the
Makefile's ``setup`` step, between the threshold-voltage swap and finishing (``vt_setup.tcl``, chosen
in func and judged in shift).

The run is ``make signoff NUM_CORES=10 RUN=lay-05`` in a fresh clone of 0b2ceb2, 2026-12-25 from 15:51
UTC, on a copy of lay-04's build folder. The clone's files were dated before the copied results, since
every stage up to the swap has the same inputs as lay-04's, so make reran only the setup step and
finishing. This run is therefore not from an empty build folder. Its stages up to the swap are
lay-04's, which ran from one.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - route, ECO, swap
     - none
     - up to date from lay-04's build
   * - setup step, func and shift
     - 6 min
     - ``input1009`` BUFx3 and ``place4534`` BUFx2 from LVT to SLVT (7.07 and 4.48 ps at SS), both kept in shift
   * - finishing
     - 4 min
     - 56,099 standard cells, 12 macros
   * - ``signoff run --record``
     - 80 min, beside lay-04's release run
     - SIGNOFF PASS
   * - own checks
     - 34 min
     - every one passed

The step's report::

   corner   check      before      after  endpoint
   slow     setup        6.54      18.09  _81409_/ENA
   fast     hold         4.09       4.09  u_tx_core.u_tx_link.desc_crc_mem[29][1]$_DFFE_PP_/SI
   SLVT share 4.18% before, 4.19% after (2346 and 2348 of 56099 standard cells)
   register clock-pin slew at TT: worst 51.25 ps before, 51.25 ps after, largest change 0.000 ps

The sign-off's last lines::

   figures: ... synth_cells=48735 die_area_um2=21646 core_area_um2=20988 cell_area_um2=8857.4
   wire_length_um=3.4928e+05 power_mw=46.693 period_ns=1 setup_slack_ns=0.013605 hold_slack_ns=0.004093 ...
   SIGNOFF PASS padl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lay-04
     - lay-05
   * - worst setup at SS, every mode
     - +7.50 ps (``net_tx_sof`` to ``_81409_/ENA``)
     - +13.61 ps (``tx_data0[4]``, the transmit window)
   * - register setup at SS, func
     - +7.50 ps
     - +19.04 ps (same path)
   * - worst hold at FF
     - +4.09 ps
     - +4.09 ps
   * - power at the workload, TT
     - 46.693 mW
     - 46.693 mW
   * - SLVT share
     - 4.18%
     - 4.19%

The own checks repeat lay-04's figures: the clock report and transmit skew print the same lines, the
power ratio reads 1.689 over 17.514 mW (9.6%) with 0.934 and 0.744 mW of leakage at SS, and the scan
shift, four-state check, model check of the hand-off views and register-file clocks pass. Beyond the
setup slack, sign-off's figures differ from lay-04's only in the fifth digit of the power figures.

``signoff run signoff/padl.toml --release`` then ran on the same build with lay-05's recorded figures,
from 17:22 UTC, and ended::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS padl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its stages before the setup step come from lay-04's empty-folder build, not from a build of its own,
so lay-05 is not a release by the release notes' rule.

