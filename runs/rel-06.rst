rel-06: a clean sign-off of commit db4b1af, release 1.1's layout with the stronger bench
=========================================================================================

rel-06 is ``make signoff RUN=rel-06 NUM_CORES=10`` from a fresh clone of commit db4b1af with an empty
build folder, started 23:30 UTC on 2026-12-21 and ended 01:37 UTC (2 h 06 min). db4b1af differs from
release 1.1 (2c487da, run rel-05) in the testbench, ``design.json`` (the bench's run list) and
``signoff/padl.toml`` (the extra benches) and in documents: the ``burst_end`` and ``relock`` cases run
in the design's own bench (run tb-01). The RTL, constraints, flow, scripts and Makefile are those of
2c487da.

Flow
----

The flow repeated rel-05 exactly at ten threads. These results have the same SHA-256 in both runs:
``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``, ``6_final.odb`` and ``6_final.v``.
The stage logs of global routing agree line for line apart from run times, although its ``.odb``
differs in bytes; ``6_final.gds`` differs in bytes only (the GDS carries its write time), and the
layout picture ``make picture`` drew is byte-identical to runs/rel-05-units.png.

Detailed routing went through the same seven passes (14,039, 1,286, 517, 17, 3, 3 and 0 violations) in
43 min 36 s, against 51 minutes in rel-05. The hold ECO took the same two rounds.

Sign-off
--------

The run's ``signoff run signoff/padl.toml --record`` ended::

   SIGNOFF PASS padl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of its report equals rel-05's except the bench's simulation time (``rtl_simulation_s``
6.5 s against 7.3 s), so runs/signoff.csv came out unchanged. The runs of the bench, gate-level
simulation and mutants are the new ones:

.. list-table::
   :header-rows: 1

   * - item
     - rel-05
     - rel-06
   * - bench runs
     - 12 of 12 (``burst_end`` and ``relock`` in an extra bench)
     - 12 of 12, with ``test=deskew,then=burst_end`` and ``test=resets,then=relock``
   * - gate-level runs
     - 24 of 24, without ``burst_end`` and ``relock``
     - 24 of 24, with them, on both netlists from three random starts and all ones
   * - coverage
     - 99.2% lines, 98.5% branches
     - 99.2% lines, 98.5% branches, also by the design's own bench alone
   * - mutants, with the extra benches
     - 100%, 100%
     - 100%, 100%
   * - mutants, the design's own bench alone (binds at a release)
     - 90.0%, 95.0% (25, 27, 28 and 99 survive)
     - 93.3%, 95.0% (25, 28 and 99 survive)

The own checks in the same run all passed, with rel-05's figures: clock report, transmit window at SS
and FF, scan shift (8 chains, 12,247 flops), idle power ratio 11.7%, four-state runs on the RTL and the
netlist, hand-off views and model check, margins (doc/margins.rst, which now names rel-06) and picture.

The release run
---------------

``signoff run signoff/padl.toml --release`` in the same checkout of db4b1af, on rel-06's build, with
the recorded figures of runs/signoff.csv (02:06 UTC, 29 minutes) ended::

   SIGNOFF PASS padl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutant check, which takes the design's own bench alone, caught 93.3% and 95.0% and listed
survivors 25, 28 and 99; coverage by the design's own bench was 99.2% of lines and 98.5% of branches.
