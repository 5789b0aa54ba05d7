Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the setup uncertainty, before the clock tree (ideal clocks, parasitics estimated from placement). Cells count every placed instance except taps and the 19 macros. Area is standard-cell area. Hold, overflow and DRC are not measured before the clock tree and routing, and are marked n/a.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Depth
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `01 <01-first-synthesis.rst>`_
     - before 684334f
     - 8
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 103,481
     - 18,077 (scan flops, at floorplan)
   * - `02 <02-first-placement.rst>`_
     - before 684334f
     - 8
     - detailed placement
     - -65.6
     - -1,109
     - n/a
     - n/a
     - n/a
     - 106,875
     - 18,586
   * - `03 <03-counter-fix.rst>`_
     - 1febabb
     - 8
     - detailed placement
     - +1.0
     - 0
     - n/a
     - 0 (trial global route)
     - n/a
     - 109,044
     - 18,844
   * - `04 <04-throughput.rst>`_
     - 25e14d3
     - 4 and 8
     - RTL simulation (workload 917 at depth 4, 912 at depth 8)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `05 <05-depth4-placement.rst>`_
     - 25e14d3
     - 4
     - detailed placement
     - +1.6
     - 0
     - n/a
     - n/a
     - n/a
     - 100,507
     - 17,452
