20: the first whole route of the new floorplan, and its sign-off
=================================================================

Run 18's global route (RTL of b9e9c0a, flow of f6ef074) through the detailed router of 5be54c6 at 8 threads
(``ROUTE_CORES``), then the final database, the views and ``make signoff SIGNOFF_CORES=10``. No ECO: the
ECO stage was written during this run and tried on its routed database only (below).

Detailed route
--------------

Pin access took 7 minutes. Violations after each pass, as the router's log gave them:

.. code-block:: text

   pass  violations  time      peak memory
   0     42,881      28 m 14 s 40.3 GB
   1      7,657      38 m 29 s 42.2 GB
   2      6,283      30 m 32 s
   3        195      15 m 21 s
   4         17       1 m 34 s
   5         16      16 m 18 s 44.2 GB
   6         16          15 s
   7         15       5 m 56 s
   8         15          14 s
   9         15       5 m 04 s
   10        15          17 s   (stopped by hand during pass 11)

From pass 4 on, the count stayed at 15 to 17 while single passes took up to 16 minutes. The 15 left: 14 M4
metal spacing markers at the pins of reorder bank 0's macros, each between a macro's ``rdata[0]`` pin and
the route of the next word's ``rdata[0]`` (for example at 51.268, 30.264), and one M2 spacing marker between
a signal net and an obstruction (95.034, 228.807). The routed database was written from the snapshot after
pass 9, then antennas checked (0 violations), 572,173 filler cells placed and the supplies connected. The
flow now stops the router after pass 9 (``DETAIL_ROUTE_ITERATIONS = 10`` in ``flow/config.mk``).

Sign-off
--------

``signoff run`` took about 66 minutes at 10 workers, of which the routing check 3,976 s. Verdict SIGNOFF
FAIL: 19 items pass; the failures are the open items below and five pending rows that no longer have
anything failing (gate simulation, power, IR drop, DRC and LVS), which sign-off counts as a miss of the
pending list. Those five rows are taken out of ``signoff/pending`` with this record. The run was not made
with ``--record``, so ``runs/signoff.csv`` keeps its earlier figures.

Passed: lock, size, design, structure, bench (16 of 16, 908 rows per kcycle), coverage (99.7% of lines,
99.3% of branches), crossings, equivalence (6 of 6 on the new RTL), grid, placement, rtl, parasitics,
corners, macros, mutants (29 of 30, 20 of 20 in control), exceptions, constrained, sdc, goals. Pending rows
now met: gate simulation (24 of 25 in sign-off's count), power 154.7 mW total (macros 119.8 mW), static IR
drop 2.12% (14.9 mV), DRC with no violation of a judged rule (82,646 markers of the kit's stock rules not
judged; 108 of 540 windows), LVS clean.

Open:

.. code-block:: text

   routing     15 violations (above)
   slack func  setup SS  -125.2 ps  190 endpoints  TNS -8.762 ns  worst u_rob.u_slots.written[69]
               setup TT  +102.5 ps     setup FF  +149.9 ps
               hold  SS   -16.9 ps (scan_in[9] to a scan input)  TT -17.6 ps  FF -22.6 ps (744 endpoints)
   slack shift setup SS  +554 ps      hold SS -14.5 ps  TT -12.2 ps  FF -22.6 ps
   clocks      clock pin slew at TT 74.5 ps against 60 on 2,043 of 28,831 pins (worst slc2_req_wdata[5]'s
               port register); port skew passes on every interface; clock_latency figure 356.0 ps,
               clock_skew 94.8 ps
   electrical  data slew over 320 ps on 168 pins at SS, 89 at TT, 73 at FF; worst 563 ps at the SE pins of
               the functional clock gates' copies, on one scan-enable net driven by a BUFx16f with 45 gate
               loads across about 100 x 85 um; the scan_out gates' B pins 390 to 433 ps; the 16 scan_out
               ports have no output buffer

Figures: 104,203 placed cells, 18,171 um2 of cell area, 57.32% utilization, SLVT 6.7% of cells,
1,066,644 um of wire, 1,371,257 vias.

The project's own checks in ``make signoff``: four-state passes on the RTL and the final netlist, its bad
input fails; divider-sync passes on the RTL and the final netlist, its bad inputs fail; scan shift passes on
the final netlist through all 16 chains, its bad inputs fail; figures pass, their bad inputs fail. The clock
report gave core_clk insertion 385.6 / 306.4 / 265.6 ps at SS / TT / FF (a miss at SS against 350), core_clk
skew 75.1 / 60.6 / 52.4 ps, slice_clk insertion 369.1 / 295.8 / 262.7 ps, cfg_clk 367.3 / 275.9 / 226.5 ps,
and crossing skew at worst 60.3 / 45.7 / 46.3 ps. These clock figures were estimated from the final
database's global-route guides, not from the extracted SPEF: ``scripts/clock_report.tcl`` does not read the
views' SPEF, which is a weakness still to fix. ``clock-report-faults`` stopped with EST-0005 (its bad
database has no global route) and so did not show its failure: a listed miss.

ECO trials on this route
------------------------

The ECO stage (``make eco``) was tried on a copy of this routed database, in sessions without routing:

.. code-block:: text

   setup at SS, global-route estimate   -125.2 -> +10.2 ps   203 cells resized, 47 pin swaps, 375 nets unwired
   hold at FF                            -38.8 ->  +5.0 ps   487 nets touched

A session with the slow and fast corners loaded together read hold at -115.1 ps on 6,048 endpoints (the
fast corner alone: -22.6 ps) and began to insert about 9,000 buffers; it was stopped, and each corner now
gets a session of its own (the reason stands in ``flow/eco.tcl``). On the extracted SPEF alone,
``repair_design`` found 8 slew misses where sign-off counts 168, since the resizer keeps its own parasitics;
on the global-route estimate of the routed database it read 560.5 ps on the worst pin (sign-off: 563), setup
-125.3 ps (sign-off: -125.2), so the ECO repairs setup and slew on that estimate. The first try of the setup
step stopped on STA-0100 (a port passed to get_nets); the step now takes the port's net from the database.
The route step has not run yet.

The working folder of this run was not kept on this machine, so the figures above are those read from its
logs and reports during the run; the logs themselves are not committed.
