22: spaced macros, run 21's ECO repairs before routing, and the release run
============================================================================

Run 21's sign-off left four items open (routing, slack, clocks, electrical) and core_clk insertion at SS. Its
ECO repaired most of them on the routed database, but the ECO's detailed route ran out of memory. This run moves
those repairs ahead of routing and changes the floorplan for the routing markers (commits 08d925c to 38b565b):

- ``flow/macros.tcl``: stacked reorder macros 0.768 um apart (16 M4 tracks), columns from y 4.32 to 208.42.
- ``flow/cts.tcl``: clock gate copies one size larger for their load (ICGx2 to 8 registers, ICGx3 to 16,
  ICGx5 to 32, ICGx8DC above).
- ``flow/cts_repair.tcl``: after the tree, in three sessions: slow corner (scan_out port buffers, slew and
  capacitance repair with ``test_mode`` freed, setup, hold at SS at 25 ps); both corners (hold on core_clk paths
  at 5 ps with setup at SS in view, scan inputs 20 ps earlier); fast corner (hold at 25 ps on paths that start or
  end on slice_clk or cfg_clk).
- ``flow/flow.mk``: the detailed router under jemalloc at 12 threads.
- ``flow/views.mk``: the final database from the route by default (the ECO stays ``make eco``).

The run was ``make signoff NUM_CORES=8 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` from a clean checkout of 38b565b
in a new, empty folder, meant as the release run; it stopped at the router's exit and was resumed by hand (below).

The router's memory
-------------------

Run 21's route peaked at 45.3 GB at 8 threads on a machine of 47 GB, and the ECO's route was killed at 49 and
47 GB (8 and 4 threads). Run 21's global-routed database was routed again at 8 threads with jemalloc preloaded,
and stopped after 60% of the first pass (the router's log; MB):

.. code-block:: text

   pass 0 progress   10%      20%      30%     40%      50%      60%
   C library         12,787   23,743   29,962  30,149   32,068   33,212   (run 21)
   jemalloc          12,249   22,653    9,258  18,992   30,461   14,640

The router builds every worker of a batch before it routes them, so its memory follows the batch: it rose to the
same height in each batch with both allocators, but jemalloc gave it back between batches where the C library
kept it. The time to 60% was about the same (10 min 43 s against 11 min 38 s). The flow therefore preloads
jemalloc for the router, and pins it at 12 threads.

The first try of the repairs after the tree
-------------------------------------------

The first try (commit 08d925c) held every hold repair after the tree to 25 ps. Its slow-corner session repaired
5 slew misses (3 resized, 10 buffers), setup (765 endpoints; 314 resized, 75 buffers, +10.6 ps on the estimate)
and hold at SS (1,280 endpoints, 1,267 buffers). The core_clk hold session then found 27,543 endpoints within
25 ps and inserted 22,087 buffers (+9.4% of cell area), and the run was stopped. Run 21's routed hold misses that
the reports list were on slice and cfg registers and on scan inputs, so core_clk paths were given back their
5 ps. Trials of the two fast-corner sessions on that first tree's slow-corner database:

.. code-block:: text

   session                                  endpoints   hold cells   area    hold WNS on the estimate
   both corners, core_clk paths, 5 ps        1,015       1,018       +0.4%   +5.0 ps
   fast corner, every path, 25 ps           31,259      22,291       +9.0%   stopped at the buffer limit
   fast corner, divided-clock paths, 25 ps   4,305       3,579       +1.4%   +25.0 ps

The clean-checkout run was started again at 38b565b with the last two rows.

Setup at global route: where the hold cells go
----------------------------------------------

The trial database (first tree, the committed sessions of 38b565b) was routed globally and judged at SS
(``make judge-global-route``):

.. code-block:: text

   worst setup -115.7 ps, TNS -9,794 ps, hold +7.6 ps
   worst paths: slc0_req_wdata[261], [196], [269], [60], [46] (slice request write data), -115.7 to -112.1 ps
   core_clk: clock gate copies' enables (_150339__region37 ...), -21.6 to -16.0 ps

The slice request write data paths carried HB4xp67 cells from the fast corner's session, which sees no slow
corner, as the core paths had in run 21. With the nets whose driver has less than 150 ps of setup slack at SS
(24,754, listed by the core_clk session with both corners loaded) set dont_touch in the fast corner's session
(commit a0b5bd5), the same judge gave -68.6 ps and TNS -1,799 ps; none of that session's 3,710 cells sits on a
listed net (by name: 22,867 of the 24,754 names were found in the fast corner's session, the rest are written
with escapes that the lookup misses). The worst path, ``_150631_`` (a core_clk register whose output reaches the path through three levels
of buffers driving 71, 52 and 72 pins) to ``slc0_req_wdata[32]``, still holds two HB4xp67 (215 ps at SS); they come from the slow corner's
hold session, which leaves setup at 0 on the placement estimate, and the global route reads that path 68.6 ps
worse.

A third trial, from the clean-checkout run's own tree (whose repair sessions gave the same figures as the first
try's and the trials': 1,267, 1,018 and 3,579 cells), added ``-setup_margin 60`` to every hold repair and the protected nets (1,267, 1,014 and 3,721 cells): nothing changed (worst setup
-68.9 ps, TNS -1,746 ps, hold +6.3 ps at global route), so the setting was taken out again. Read on that trial's
database, the cell next to ``slc0_req_wdata[32]``'s D pin comes from the fast corner's session after all, on
the net from an OA21x2 whose setup slack at SS had been over 150 ps when the list was made; the list is not
updated as cells go in, so two cells of about 105 ps each at SS can land on one path that had less than twice
that to spare. The core_clk misses at global route are the clock gate copies' enables (-39.3 to -35.0 ps).
These changes came after the clean-checkout run had started, so none of them is in it.

The clean-checkout run
----------------------

Synthesis to global route (8 threads): 40 minutes (22:34 to 23:15); the repairs after the tree as in the trials (1,267, 1,018 and
3,579 hold cells, 5,864 in all, against 2,718 in run 21), and the scan inputs' earlier minimum input delay in the
core_clk session changed no count (1,015 endpoints with and without it). ``make judge-global-route`` on its global
route (run beside it): worst setup -115.68 ps, TNS -9,794 ps, hold +7.6 ps at SS, the same figures as the first
trial's, since the flow gives the same databases at 4 and 8 threads up to there.

Detailed route at 12 threads with jemalloc (violations after each pass, as the router's log gave them):

.. code-block:: text

   pass 0   42,863   18 m 36 s
   pass 1    7,585
   pass 2    6,264
   pass 3      226
   pass 4        5
   pass 5        1
   pass 6        1   (the snapshot drt_iter6.odb: M4 metal spacing at x 94.97 um, y 234.77 um, net18200,
                      against the keep-out's obstruction)
   pass 7        0

1 h 13 min 49 s in the router (the stage, with pin access, 23:15 to 00:34), peak 39.9 GB, 1,081,947 um of wire and 1,391,394 vias,
antennas 0. The seven macro abutments of each column, where runs 20 and 21 kept 14 markers to the end, left none.
The router then wrote ``route.odb`` and the session stopped with a segmentation fault in the router's destructor
at exit (in jemalloc's ``operator delete``); make took the status and deleted ``route.odb``, so ``make signoff``
stopped there, 2 h 0 min after it began. The recipes now accept a nonzero status only once the script has marked the
database written (commit ef1f155).

The routed database was then made again by hand from the router's snapshot after pass 6, as
``flow/detail_route.tcl`` ends (antenna check, fill, placement check, global connect, ``write_db``), and
``make signoff NUM_CORES=8 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` was started again in the same checkout, which
built the final database, the GDS and the views from it and ran sign-off. That database carries pass 6's one
marker, which pass 7 had cleared, so sign-off's routing figure is one marker more than the router's result.

Sign-off
--------

The resumed ``make signoff`` (final database, GDS and views from the pass-6 database, then ``signoff run`` at
10 cores: 70 minutes, the routing check 4,137 s, then the project's checks):

.. code-block:: text

   SIGNOFF OPEN tsp (not signed off): 24 passed; open: routing, slack, clocks, electrical
   routing     rules/Metal_Spacing/M4: 1, net18200 against the keep-out's obstruction at 95.005, 234.780 um
   slack       setup/func/SS -165.5 ps, _150631_/QN to slc0_req_wdata[196]; 253 of 60,812 endpoints, 14.43 ns
               hold/func and shift: met at SS; TT -9.8 ps (4 endpoints); FF -17.9 ps (35 endpoints), worst
               g_channel[2].u_queue.entry[0][29] to entry[2][30]/SI
   clocks      slew/TT 62.5 ps (at most 60) on 11 of 28,831 pins, worst g_channel[2].u_queue.entry[3][135]
   electrical  slew/func/SS 139 pins over 320 ps (95 TT, 119 FF), worst _095840_/A2 483.9 ps

Passed: lock, size, design, structure, bench (16 of 16; 908 rows per kcycle), placement, crossings, coverage
(99.7% lines, 99.3% branches), equiv (6 of 6), grid, lvs (7 of 7), rtl, parasitics, corners, mutants (29 of 30,
20 of 20 in control), gatesim (24 of 24), macros, power (155.7 mW), drc (3 of 3; 83,187 markers of 16 stock-block
rules not judged), ir (2.06% VDD, 1.99% VSS), exceptions, constrained, sdc, goals. The figures went to
``runs/signoff.csv``.

The slew misses, read on the final database: net8872 (one BUFx24 from placement's repair to 60 loads over
62 x 65 um) holds 55 of the 139 pins, net10571 (BUFx10, 84 loads) 23, net8716 (BUFx16f, 32 loads) 20, and the
slot table's ``alloc_hit`` nets (INVx1 over up to 70 um) 4 each. Run 21's scan-enable and test_mode nets are met,
and the scan_out port buffers pass.

The project's checks: scan shift (16 chains), four-state and divider sync pass on the routed netlist and fail on
their bad inputs; figures pass (SLVT 6.6%, 7,072 of 107,560 cells; utilization 58.38%) and fail on theirs;
``clock-report-faults`` fails as it should. The clock report on the views' SPEF:

.. code-block:: text

   corner   core_clk insertion max (mean)   core skew   slice_clk max   cfg_clk max   worst crossing skew
   SS       382.6 (339.7)  FAIL against 350   75.3        346.1           351.1         98.6 FAIL (slice to core, hold;
                                                                                         240 endpoints over 80)
   TT       305.9 (272.0)                     59.5        275.1           265.3         79.0
   FF       265.9 (236.4)                     49.9        244.2           218.5         69.5

``make views-readback`` at SS and FF: 3,738 pins in the abstract and the models alike; inputs agree with flat
timing, output setup within 1.1 ps, output hold optimistic with the models by 41 to 193 ps at SS and 22.5 to
112.7 ps at FF; the written constraints give the flat design's own worst slacks in both modes (at FF in mode func
setup 175.1 against 178.7 ps).

What it decided
---------------

The spaced columns remove the abutment markers, and moving run 21's ECO repairs ahead of routing met hold at SS,
cut hold at FF from 757 endpoints (-20.2 ps) to 35 (-17.9 ps), clock pin slew from 1,905 pins (74.7 ps) to 11
(62.5 ps), and cleared the scan-enable, test_mode and scan_out items. Setup got worse (-120.9 to -165.5 ps) where
the fast corner's hold session put cells on slice paths, which a0b5bd5 addresses (-68.6 ps at global route), and
crossing skew at SS now misses. Release 1.0 was not made: the clean-checkout run stopped at the router's exit.
