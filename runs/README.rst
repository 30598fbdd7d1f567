Runs
====

One row per run of the flow. Slack is at the slow corner (SS, 0.63 V, 100 C) in mode ``func`` with 5%
OCV and the specification's uncertainty, in ps; hold is at the fast corner. Figures before the clock
tree use ideal clocks. Every timing figure rests on the typical-only view of ``fakeregfile_128x64`` with
its 10% derate and is an estimate on the macro paths.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS core_clk
     - TNS, all clocks
     - worst hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - place-01
     - working tree between 06c5491 and 4e42793
     - detailed placement
     - +45.4
     - -6,495 (lane clocks only, no tree)
     - -11.9 (no tree)
     - 0 (trial global route)
     - not run
     - 6,953 std cells, 3,371 macros
     - `place-01 <place-01.rst>`_
