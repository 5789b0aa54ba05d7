28: first layout of the RTL with four snoop line buffers
=========================================================

The RTL of bbcf638 keeps dirty lines in four snoop line buffers (two before), takes the lowest free one for each
beat 0, and opens the snoop data lane with answer queue room for its own answer alone (three before). At 25% dirty
lines the bench's tests reach 939 to 955 rows per kcycle at queue depth 8 and 851 to 867 at the built depth of 4
(869 to 894 and 807 to 818 before). The probe unit gains about 1,150 flops. The flow is run 27's (b24040d). The
channel hash's masks are unchanged: the search for masks that keep the model's 1,024-row check and spread
16-row tiles of every power-of-two pitch found none (3c2dae1), so this layout carries the dirty-line change alone.

How the run was made
--------------------

``make views NUM_CORES=8`` (00:13 to 04:00, 3 h 47 min) in an empty build folder on a clean clone of bbcf638, then
``signoff run signoff/tsp.toml -j 11 --record`` beside the project's checks (``make -k scan-shift ... figures-faults``
with the views' SPEF), from one script. CI's ``make ci`` ran on a clean clone of 06520be beside the tree stage.

Stages
------

.. code-block:: text

   synthesis          97,822 cells, SLVT 7.6% (b9e9c0a: 94,600)
   placement          103,821 cells, 18,045 um2; setup at SS on placement parasitics met (core_clk +1.2 ps)
   tree               00:36 to 01:08 (32 min, beside CI); crossing balance 1 delay cell
   repairs after it   setup: 96 buffers and 42 slew buffers; hold: 190 (SS), 750 (core_clk paths), 3,049 (FF)
   global route       before repair: setup -126.5 ps (TNS -7,628.5 ps), 147 slew misses at SS
                      after setup: +10.1 ps; hold_core: 457 buffers, hold +8.6 ps; slew_fast: no miss at FF;
                      setup_final: setup +10.1 ps, hold +29.7 ps, 33 slew misses at SS left to the ECO's swaps
   detailed route     01:37 to 03:35 (12 threads, peak 41.6 GB): violations after passes 0 to 10
                      62,781 / 13,260 / 10,521 / 339 / 29 / 32 / 7 / 24 / 2 / 2 / 2; 1,135,817 um of wire,
                      1,520,807 vias; the session then hung in its exit and was killed at 03:41 (route.odb written)

Setup on the global route before its repair was 98 ps worse than run 27's (-28.6 ps), with three times the slew
misses (147 against 47); the repair's setup step met it again (1,415 endpoints, 323 cells resized, 19 buffers).
The 33 slew misses at SS that the repair leaves are at SS only (none at FF); run 27 had none left there.

Two violations are left by the router (``build/flow/reports/detail_route_drc.rpt``), both Metal Spacing against the
keep-out's obstruction at x = 95.04 um, as in runs 24 and 25:

.. code-block:: text

   Metal Spacing  net23031   (94.9690, 217.0560) - (95.0400, 217.0800) on M4
   Metal Spacing  _030313_   (95.0270, 211.5900) - (95.0400, 211.6080) on M2

The router's session hung in its exit after writing ``route.odb`` and its mark, with every thread waiting on
jemalloc's lock, and make went on only once it was killed. ``flow/detail_route.tcl`` now ends the session itself
after the mark (beace53); this run used the script of bbcf638.

ECO on the route's extraction
-----------------------------

``build/flow/reports/eco_vt.txt``, the Vt-swap ECO of b24040d's flow, 03:42 to 03:51:

.. code-block:: text

   eco_vt setup at slow, before: setup WNS -36.3 ps, TNS -1240.4 ps, hold WNS 16.8 ps, slew misses 62
   eco_vt setup rounds 1 to 3: 888, 55 and 7 cells swapped to SL; 23 slew drivers swapped to SL
   eco_vt setup at slow, after the slew swaps: setup WNS 11.6 ps, TNS 0.0 ps, slew misses 0
   eco_vt hold_fast at fast, before: hold WNS -2.8 ps; after 3 cells slowed: hold WNS 3.2 ps, slew misses 0
   eco_vt hold_typical at typical: hold WNS 9.6 ps, no swap
   eco_vt check at slow, after the swaps: setup WNS 11.6 ps, hold WNS 17.4 ps, slew misses 0
   970 swaps stand; logic cells by flavour: R 66,878, L 37,117, SL 7,766 (111,761)

Against run 27 (RTL of b9e9c0a): setup before the ECO -36.3 ps (run 27: -24.1), 950 cells to SL (601), hold at
FF +3.2 ps (+3.0), 4,446 more logic cells (107,150).

The project's checks
--------------------

Run beside the sign-off command on the views (04:00 to 04:10, ``make -k`` of the eleven targets, exit 0): scan
shift passes on the 16 chains of the routed netlist, four-state and divider sync pass on the RTL and the routed
netlist, and each check's bad input fails as it should. ``make figures``: SLVT 7,766 of 111,862 cells (6.9%),
starting utilization 55.40%, final 60.28%. The clock report on the views' SPEF
(``build/figures/final/clock_report.txt``):

.. code-block:: text

   slow     core_clk  26926 sinks  280.6 / 311.6 / 340.9 ps  target 350  skew -48.6  PASS
            slice_clk  3029 sinks  262.7 / 320.9 / 339.0 ps  target 420  skew  64.0  PASS
            cfg_clk      71 sinks  323.9 / 325.9 / 327.8 ps  target 420  skew   1.9  PASS
   slow     crossings: worst -39.5 ps core_clk -> slice_clk, -36.8 ps slice_clk -> core_clk   PASS
   typical  core_clk 272.8 ps max, skew -41.3; crossings within 32.4 ps                     PASS
   fast     core_clk 237.5 ps max, skew -37.4; crossings within 30.6 ps                     PASS

Sign-off
--------

``signoff run signoff/tsp.toml -j 11 --record`` ran from 04:00 to 05:38 on the views (1 h 38 min, beside the
project's checks for the first 10 minutes):

.. code-block:: text

   PASS  size, design, structure, bench (16 of 16), placement, coverage, grid, equiv (6 of 6, scan_en = 0),
         mutants, lvs (7 of 7), macros, rtl, crossings, gatesim (24 of 24), drc (3 of 3 on the judged rules;
         87,855 markers in 16 stock-block rules not judged, 108 of 540 windows), power, parasitics,
         electrical (13 of 13), slack (42 of 42), corners, ir, exceptions, clocks, constrained (19 of 19), sdc (21 of 21)
   FAIL  routing      4 of 6 items passed, 5872 s
         fail rules/Metal_Spacing/M2: 1: _030313_ and obstruction at 95.034 211.599 um
         fail rules/Metal_Spacing/M4: 1: net23031 and obstruction at 95.005 217.068 um
   N/A   lock, frozen, antenna, rebuilt, levels, faults, record (18 figures written to runs/signoff.csv)
   figures: bench_rows_per_kcycle=911 bench_rows_per_kcycle_dirty=249 bench_rows_per_kcycle_pitch65=964
            synth_cells=97822 cell_area_um2=19462 wire_length_um=1.1358e+06 power_mw=158.17
            setup_slack_ns=0.009311 hold_slack_ns=0.003233 timed_endpoints=130786
   SIGNOFF FAIL tsp (not signed off): 26 passed; failed: routing

The one failing item holds exactly the router's two violations at the keep-out's edge; every other item passes,
setup (+9.3 ps) and hold (+3.2 ps) in both modes at SS, TT and FF among them. The lock item was not applicable in
the clone's folder, which has no lock to compare; the checkout of main compares it. ``signoff/pending`` now holds
a row for the two violations, so that the next run's verdict shows them as known, and ``runs/signoff.csv`` holds
this run's figures. Not done in this run: the ECO that would reroute the two nets.
