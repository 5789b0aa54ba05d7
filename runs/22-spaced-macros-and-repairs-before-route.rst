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

The sign-off was made from a clean checkout of 38b565b in a new, empty folder:
``make signoff NUM_CORES=8 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record``.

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

A third trial, from the clean-checkout run's own tree (which gave the same repair figures as the first try's,
1,267 / 1,014 / 3,721 cells), added ``-setup_margin 60`` to every hold repair: nothing changed (worst setup
-68.9 ps, TNS -1,746 ps, hold +6.3 ps at global route), so the setting was taken out again. Read on that trial's
database, the cell next to ``slc0_req_wdata[32]``'s D pin comes from the fast corner's session after all, on
the net from an OA21x2 whose setup slack at SS had been over 150 ps when the list was made; the list is not
updated as cells go in, so two cells of about 105 ps each at SS can land on one path that had less than twice
that to spare. The core_clk misses at global route are the clock gate copies' enables (-39.3 to -35.0 ps).
These changes came after the clean-checkout run had started, so none of them is in it.
