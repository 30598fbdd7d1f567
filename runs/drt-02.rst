drt-02: the first pass of detailed routing, read by rule, layer and region
=========================================================================

Detailed routing of this block starts from about 14,000 markers in every run since grt-01, and the router
of the flow writes no marker report for its first pass. drt-02 ran only that pass
(``make do-5_2_route`` with ``DETAILED_ROUTE_ARGS="-droute_end_iter 0 -verbose 1"``) on four threads
on the global-route database of cts-05 (RTL of 92bfc58, flow of c2d1bd0), so that its end report is the
first pass's. It took 35 minutes and 18.3 GB and ended with the same count as the release run rel-03
on the same database of the same flow (14,039). The report was counted with ``scripts/drc_summary.py``.

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - share
   * - recheck
     - 6,938
     - 49.4%
   * - end-of-line keep-out
     - 3,249
     - 23.1%
   * - short
     - 1,424
     - 10.1%
   * - metal spacing
     - 1,355
     - 9.7%
   * - cut spacing table
     - 493
     - 3.5%
   * - end-of-line spacing
     - 488
     - 3.5%
   * - cut short
     - 92
     - 0.7%

By layer, M2 holds 56.4% and M3 25.1%, then M4 8.5% and M5 4.7%. The largest groups are recheck on M2
(27.8%), end-of-line keep-out on M2 (19.0%) and recheck on M3 (16.8%). By source, 57.5% involve one net
alone, 33.2% two nets, 7.1% a net and a supply shape and 2.2% a cell and a net.

By region the markers are spread over the whole core. No 10 um square holds more than 1.2% of them
(170 at x = 40, y = 50 um), and the fifteen densest squares hold 0.9 to 1.2% each, spread over the
receive lanes, the receive link and the transmit columns. By 10 um column, the standard-cell columns
from x = 0 to 40 um and 70 to 90 um hold 7.5 to 14.6% each, and the register-file columns at x = 50 and
60 um, where there is little logic, hold 3.4 and 3.5%.

Reading
-------

No hot spot stands out for global routing to relieve. The global route has no overflow on any layer
(M2 at 40% and M3 at 53% of their resources), and the markers follow the density of cell pins rather
than the congestion map. Half are rechecks, which the router sets on regions that it must visit again,
and most of the rest are M2 end-of-line keep-outs and shorts at pin access, which the first pass's
relaxed costs allow and the later passes remove. rel-03 went from 14,039 to 1,286 markers after the
second pass and to none after the seventh, in 56 minutes on ten threads. No change to global
routing was made, and the count stays on the list of weaknesses as understood rather than as a defect.

What was not done
-----------------

Neither a different pin-access setting nor different layer adjustments were tried against this count,
so whether either would lower the first pass's count is not known.
