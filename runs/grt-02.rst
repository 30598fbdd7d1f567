grt-02: global route of frz-01 with more room kept on M2 and M3
================================================================

The first detailed-route passes of drt-01 and main-01 left about 15,000 markers, nearly all of them on M2
and M3, which global routing had filled to 28% and 41% of their capacity while M4 to M7 carried 2% to 17%.
This run repeated the global route of frz-01 from its clock-tree database with layer adjustments of 0.50
on M2, 0.45 on M3 and 0.20 on M4 to M7 (``flow/scripts/grt_pre.tcl``), in place of the platform's 0.25
on every layer.

.. list-table::
   :header-rows: 1

   * - layer
     - demand, frz-01
     - usage, frz-01
     - demand, grt-02
     - usage, grt-02
   * - M2
     - 123,216
     - 28.5%
     - 104,512
     - 36.5%
   * - M3
     - 260,239
     - 41.3%
     - 207,749
     - 48.3%
   * - M4
     - 50,690
     - 10.4%
     - 67,352
     - 13.7%
   * - M5
     - 85,539
     - 17.0%
     - 127,700
     - 25.1%
   * - M6
     - 21,836
     - 6.2%
     - 24,552
     - 6.2%
   * - M7
     - 7,856
     - 2.2%
     - 19,555
     - 4.8%

Wire on M2 and M3 fell by 15% and 20% and moved to M4, M5 and M7, for 0.6% more wire length (409,924 um
against 407,418 um), with no overflow. Repair left setup at +5.8 ps; hold repair was still running when
this record was written. Whether the detailed router then converges faster was not measured: no detailed
route was run with these settings, and the next run of the flow is the one to show it.
