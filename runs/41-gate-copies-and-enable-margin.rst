41: clock gate copies of 32 registers and a margin on the gates' enables
=======================================================================

Run 41 is the layout of the current RTL (e0f5da0) with the flow of e471ddb, on a new machine with an empty build
folder. A clean clone of e8bbc26 ran ``make -f flow/flow.mk build/flow/placed.odb NUM_CORES=8`` from 13:35; e471ddb
was then pulled into the clone and ``make views NUM_CORES=8 -o build/flow/placed.odb`` ran on from the placement at
14:05. The two commits differ before the tree only in two variables of ``flow/config.mk`` that only the tree stage
(``CLOCK_GATE_SINKS``) and the repairs after it (``ENABLE_SETUP_DERATE``) read, so the placement is that of
e471ddb's flow. It is the answer to run 40's sign-off misses: clock pin slew at TT (80.65 ps on 38 pins of one clock
gate copy of 43 slice port registers, against 60) and setup at SS (-26.2 ps after the Vt-swap ECO on the read
decision's path to clock gate enables).

Changes (e471ddb)
-----------------

- A functional clock gate's copy clocks at most 32 registers (``CLOCK_GATE_SINKS``, 48 before), and each size
  takes fewer: ICGx2 up to 8, ICGx3 up to 12, ICGx5 up to 16, ICGx8DC above. On run 40's placement the split by
  region gave 1,741 copies, 289 of them over 32 registers; here it gives 2,030 (1,540 copies added to 490 gates).
- The repairs after the tree and on the global route carry a late derate of 1.12 (the constraints' 1.05 and 7%
  more) on the cells and nets in the fan-in of every functional gate's enable (``flow/gate_enable_margin.tcl``):
  4,756 to 4,882 cells and 9,588 to 9,840 nets in the fan-in of 2,030 enables. The constraints, the Vt-swap ECO
  and sign-off keep 1.05. On run 40's placement the derate moved ``_160010_/ENA``'s arrival at SS from 733.5 to
  782.4 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figure
     - Run 40
   * - synthesis
     - 13:37
     - 99,446 cells
     - 99,446
   * - detailed placement
     - 13:59
     - 103,997 cells
     - 103,997
   * - clock tree and its repairs
     - 14:59
     - setup at SS +10.0 ps with the enables' derate after the tree's repair; 577 hold buffers at SS, 325 on
       core_clk paths at FF, 2,161 at FF on the divided-clock paths
     - 539 hold buffers at SS, 2,130 at FF
   * - global route and its repair
     - 15:16
     - setup at SS -54.4 ps before repair, -9.6 ps after the setup session and +10.0 ps after the last, with the
       derate; ``make judge-global-route`` without it: +10.24 ps, hold +28.8 ps at SS; clock pin slew at TT on
       the estimate 44.2 ps at most
     - -42.2 ps before, +10.1 after
   * - detailed route
     - 17:27
     - 0 violations after pass 7 (64,962, 15,001, 12,058, 502, 9, 3 and 3 after passes 0 to 6), 2 h 09 min at 12
       threads, 41.9 GB peak; the session was killed at exit (status 137) after the database was written
     - 0 after pass 7, 1 h 51 min
   * - Vt-swap ECO on the route's extraction
     - 17:37
     - setup at SS -53.6 ps before, **+10.3 ps** after (1,034 swaps for setup, 11 drivers for data slew); hold
       at FF -2.3 ps at ``error_status[5]`` (input ``div_sync``, no cell left to slow), +19.3 ps at SS, +11.4 ps
       at TT; data slew at FF 324.8 ps on 4 pins of net11524, whose driver (place11525, BUFx10) is SL already
     - -26.2 ps after; hold +3.1 ps at FF
   * - views
     - 17:49
     - LEF, Liberty, SPEF, SDC and GDS
     -

Clock pin slew at TT on the route's extraction (a session of its own, typical corner): 48.9 ps at most, 0 of
28,930 register clock pins over 60 ps.

Project's checks
----------------

``make -k`` of the project's checks on the final database and the views' SPEF (17:50 to 17:58):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - passes through 16 chains on the routed netlist; the netlist with swapped inputs fails
   * - four-state, divider sync
     - pass; their bad inputs fail
   * - clock report
     - passes at SS, TT and FF: core_clk 306.7 ps mean, 327.6 ps at most, skew 41.4 ps at SS; slice_clk 346.5 ps
       at most; cfg_clk 348.1 ps; crossings within 59.5 ps
   * - clock report on its bad input
     - **fails to show the fault as required**: ``tests/cases/clock_faults.tcl`` walks the tree of the first slice
       gate only, whose largest leaf here (net20283) clocks one register, the slice reset synchroniser, with no
       crossing endpoint; the report fails on slice_clk insertion (1162.3 ps) and skew, not on crossing skew
   * - figures
     - SLVT 9.1% (10,139 of 111,203 cells), starting utilization 55.25%; the bad inputs fail

Sign-off
--------

``signoff run signoff/tsp.toml -j 11 --record --out build/signoff/tsp`` in the clone at e471ddb
(17:50 to 19:30; the clone has no lock to compare, so lock is N/A there; ``signoff run --only lock,design`` in
the project passes it) ends **SIGNOFF FAIL**: 25 checks pass, electrical and slack fail, and the run wrote its 19
figures to ``runs/signoff.csv``.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1399 s
           fail slew/func/FF: 4 pins over; worst place11518/A 0.3248 ns (at most 0.32), place11523/A 0.3247 ns (at most 0.32)
           fail slew/shift/FF: 4 pins over; worst place11518/A 0.3248 ns (at most 0.32), place11523/A 0.3247 ns (at most 0.32)
   FAIL  slack        42 of 43 items passed, 1408 s
           fail pending/*: nothing fails under the pending row tsp:slack: remove the row
   PASS  clocks       16 of 16 items passed, 5882 s
           slew/func/TT: 48.893 ps (at most 60), u_rob.u_slots.tile[1719]$_DFFE_PP_/CLK; 0 of 28911 pins over
   PASS  exceptions, constrained, sdc, routing (5 of 5), drc, lvs, parasitics, equiv, gatesim, power, ir, grid,
         crossings, corners, macros, placement, structure, bench, coverage, mutants, rtl, design, size, goals

Slack at sign-off: setup +10.3 ps at SS (``g_channel[1].u_queue.count[0]`` to ``slc1_req_wdata[134]``), +147.8 ps at TT
and +204.8 ps at FF; hold +0.8 ps at FF (``u_rob.beat_tag[6]`` to the scan input of ``slc3_req_wdata[256]``), +11.4
ps at TT and +11.8 ps at SS; the enable path of run 40 no longer binds. Data slew 317.3 ps at SS and 316.3 ps at TT on
place11518/A, within 320; capacitance 16.25 fF at most. Clock pin slew at TT 48.893 ps at most (run 40: 80.65 ps on
38 pins). Port skew within its limits at every corner. 161.0 mW on the workload at TT, IR drop 2.07% (VDD) and
1.97% (VSS). 0 judged DRC markers, 0 of 114,080 nets open, 1,171,838 um of wire.

The four data slew pins at FF are loads of net11524 (24 loads, 34.7 fF of wire), whose driver place11525 (BUFx10)
is SL already; the Vt-swap ECO read the same 324.8 ps. The rows ``tsp:electrical:slew/func/FF`` and
``tsp:electrical:slew/shift/FF`` list it in ``signoff/pending``, and the row ``tsp:slack`` is removed. The metal ECO
(``make eco-metal``), which gives such a net a second driver, has not run on this route; its detailed route goes
over the whole die, and a sign-off after it takes another 100 minutes.

With the list as it stands after this run, ``signoff run signoff/tsp.toml --only slack,electrical -j 8`` in the clone
at 43c88a5 (19:36 to 19:51) passes slack (42 of 42 items) and leaves electrical open on its two listed rows:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 920 s
   SIGNOFF PARTIAL tsp (not signed off): 1 passed; open: electrical; not run: ...

Picture: ``doc/routed_run41.png`` (``make layout-picture``).
