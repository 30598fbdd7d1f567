tb-01: burst_end and relock in the design's own bench, on rel-05's netlists
===========================================================================

Commit ee0594c moves the ``burst_end`` and ``relock`` cases from an extra bench into the design's own
bench: sign-off's bench takes twelve runs, so the runs ``+test=deskew +then=burst_end`` and
``+test=resets +then=relock`` go on with the second case after the first (the specification's
verification plan says how the bench starts the second). Extra benches count for coverage and mutants
but not at a release, and the gate-level runs use the design's own bench only, so up to release 1.1 the
burst-end fix (DR-30) was not run on a netlist, and mutant 27, which only the relock case catches, did
not count at a release.

Run
---

``signoff run signoff/padl.toml --only design,bench,gatesim,coverage,mutants -j 12`` in a checkout of
ee0594c whose build folder was that of the release run rel-05 (commit 2c487da). The RTL, flow and
scripts are the same at both commits, so the synthesized and final netlists are release 1.1's. Started
23:13 UTC on 2026-12-21, about 35 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design
     - PASS, 14 of 14; bench/runs: 12 runs (at most 12)
   * - bench
     - PASS, 19 of 19; both new runs BENCH PASS (``test=deskew,then=burst_end``,
       ``test=resets,then=relock``)
   * - gatesim
     - PASS, 24 of 24: every run, the two new ones included, passes on the synthesized and the final
       netlist from seed1, seed2, seed3 and all ones
   * - coverage
     - PASS, lines 99.157%, branches 98.519%; the same by the design's own bench alone
   * - mutants
     - PASS, 30 of 30 and 20 of 20 with the extra benches; by the design's own bench alone, which binds
       at a release, 93.3% (28 of 30) and 95.0% (19 of 20), against 90.0% and 95.0% in rel-05

Mutant 27 (``u_clock_reset.u_rx0_reset.reset_meta`` never reset) is now caught by
``test=resets,then=relock``. Mutants 25, 28 and 99 are still caught only by the unit-check extra bench
(``test=idle``): each holds a clock-gate or register-file enable high in idle, which the unit checks
see at the unit's boundary and no run of the design's own bench shows at the ports; sign-off's bench
may not reach inside the design.

The burst_end case in the chained run on the release 1.0 RTL fails all six scenarios (12 checks), as in
run burst-end-01. With the fix, the frame left ``net_rx`` 45 to 70 cycles after the EOB, with its EOF in
word 0 of the stripe before the EOB in the idle-close cases and in words 2, 3 and 0 in the power-mode
cases (Verilator build of ee0594c outside sign-off, seed 1).

Not run here: the layout, timing, power and the other sign-off checks, which this change does not touch;
the release run of this bench is rel-06.
