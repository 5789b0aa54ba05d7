11: first whole sign-off run on a routed design
===============================================

Commit bea30a7. Run 10's global route (run 08's repaired clock-tree database with the trunk rule of 7cb4e08)
through one pass of the detailed router, antenna check, fill, the final database and netlist, GDS, the hand-off
views, ``make report-routed``, the whole ``signoff run signoff/tsp.toml -j 6 --record`` in modes func and shift at
SS, TT and FF, and the project's own checks on the routed netlist and database.

Commands: ``make route NUM_CORES=8 DETAIL_ROUTE_ITERATIONS=0`` (earlier stages held with ``-o``), then
``make final gds``, ``make -j 2 views NUM_CORES=2``, ``make -j 2 report-routed NUM_CORES=2``, ``signoff run
signoff/tsp.toml -j 6 --record --out build/signoff/tsp``, and ``make scan-shift four-state divider-sync figures
clock-report`` with their ``-faults`` targets (``CLOCK_SPEF`` set to the views' SPEF).

Why one pass
------------

Passes 0 and 1 take 4 h 34 min at 8 threads and 46 GB (run 10), which leaves no time in one session for the
sign-off run behind them. One pass gives a dirty but complete routed database, so that every check runs once on
the real design, as this run is for. The pass repeats run 10's pass 0 exactly: the same 57,157 violations in the
same table, in 1 h 39 min (run 10: 1 h 52 min on a busier machine), 42.2 GB peak.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    556      0   1714      0    594      0    189      0
   EOL                  0   1616      0    578      0    564      0    138      0    119      0     13
   Metal Spacing     1040   1000      0   4448      0   1510      0   2069      0   1482      0    169
   Recheck             19   6319      0   4749      0   2402      0   1310      0    338      0     16
   Short                0   2520    138   1378     45    827    266   1720    126   1274     11    106
   eolKeepOut           0   9735      0   1943      0   2649      0    837      0    588      0     42

Wire length 1,169,378 um, 1,540,584 vias, no antenna violation, 530,439 filler cells. Final, GDS and the views
took 10 minutes; the sign-off run 103 minutes (its routing check alone 6,188 s).

Sign-off
--------

``SIGNOFF FAIL``: 14 checks pass (lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings,
placement, macros, grid, goals); failed: drc, and corners, parasitics, sdc, constrained, exceptions and record
only for their pending rows, which nothing under them fails any more and which are now removed; open: gatesim,
routing, power, ir, lvs, slack, clocks, electrical.

.. list-table::
   :header-rows: 1

   * - Check
     - Items passed
     - What fails
   * - gatesim
     - 11 of 22
     - Every bench run on the routed netlist stops at cycle 9: ``scan_out is not low in functional operation``.
       The scan stitch drove each scan_out straight from its chain's last flop, where the interface specification
       (Scan) asks for scan_out low in functional operation. The runs on the synthesized netlist pass.
   * - power, ir
     - 0 of 1 each
     - The activity run (workload, seed 1) fails on the routed netlist for the same reason, so there is no switching
       activity to rate power or IR drop with.
   * - routing
     - 3 of 45
     - The router's violations after one pass, by rule and layer; 6,086 shorts.
   * - drc
     - 3 of 21
     - M4 and V4 worst: 378 'M4 may not bend', 364 V4 spacing, 326 and 322 M4 spacing; 92 M5, 72 and 44 M6 spacing.
   * - lvs
     - 6 of 7
     - 2,420 shorts between nets of the routed GDS (VDD to VSS among them).
   * - slack
     - 32 of 42
     - See the table below.
   * - clocks
     - 11 of 16
     - Skew among the core_clk port registers 79.5 ps at SS (at most 44.4); clock slew 73.2 ps at TT on 2 pins.
   * - electrical
     - 7 of 13
     - Data slew over 320 ps on 130 pins at SS, worst 1.902 ns on bank 1 write data.

Every other check that earlier runs could not complete for want of extracted parasitics now passes: parasitics
(0 of 120,000 loaded nets without parasitics), corners, sdc, constrained (no unconstrained endpoint in either mode)
and exceptions (6 exceptions, each with its reason, each matching paths).

Worst paths by mode and corner (signoff slack check, extracted parasitics):

.. code-block:: text

   mode  corner  check   slack ps  failing    worst path
   func  SS      setup    -743.8   619/59482  u_rob.g_channel[0].u_gather.line_slot[8] -> u_rob.u_bank1.g_word[7].u_sram.wdata[20]/D
   func  SS      output    -72.9   161/2077   u_rob.u_delivery.head_ptr[0] -> eng_row_data[20]
   func  SS      hold      -22.8    28/59480  u_rob.beat_data[1021] -> u_rob.g_channel[3].u_gather.line_data[989]/D
   func  TT      setup    -485.1     2/59482  as at SS
   func  TT      hold      -33.8   665/59480  as at SS
   func  FF      setup    -363.5     2/59482  as at SS
   func  FF      hold      -44.6  3220/59480  as at SS
   shift SS      setup    +836.0              rst_slice_n -> u_clock_reset.u_slice_reset_sync.first_n/D
   shift SS      hold     -102.5  1534/59480  slc3_rsp_data[109] -> u_rob.beat_data[973]/D
   shift TT      hold      -75.7  2209/59480  slc3_rsp_data[109] -> u_rob.beat_data[973]/D
   shift FF      hold      -65.4  4730/59480  slc3_rsp_data[159] -> u_rob.beat_data[1023]/D

Setup by clock pair at SS in mode func (``make report-routed``, ``routed_func_slow_timing.txt``):

.. code-block:: text

   corner check launch    -> capture   endpoints failing     WNS ps      TNS ps
   slow   setup core_clk  -> core_clk     49201      553     -743.8    -11789.8
   slow   setup core_clk  -> slice_clk     1510      164      -60.6     -4043.8
   slow   setup slice_clk -> core_clk      9741       89      -64.5     -1712.9
   slow   hold  core_clk  -> core_clk     49201       17      -18.4       -79.4
   slow   hold  slice_clk -> core_clk      9741       11      -22.8       -65.2

The worst setup paths are the ones that global routing already showed (run 09): bank 1's write data, whose nets
the router takes far round through the channel between the middle and east SRAM columns, with 1.9 ns of slew at
the register. Setup at TT and FF fails on those two endpoints only. Hold in mode func fails where the repair of run
08 (placement parasitics) left a few picoseconds; in mode shift it fails on the slice response inputs, whose
input delays are timed against scan_clk and which no hold repair has read.

Clock report (``make clock-report`` on the routed database with the views' SPEF, no derate):

.. code-block:: text

   corner  core_clk ins/skew   slice_clk ins/skew  cfg_clk ins/skew   core->slice   slice->core
   SS      667.5 / 124.8       649.6 / -60.4       597.4 / -2.0       89.7 (hold)   -137.8
   TT      498.2 / 101.8       477.3 / -56.3       431.8 / -2.0       65.8          -109.6
   FF      405.3 /  89.2       381.6 / -53.0       338.5 / -2.1       51.0          -92.8

Targets: insertion 350 ps (core) and 420 ps (divided), skew 80 ps. The worst slice_clk to core_clk crossing runs
from the slice reset synchronizer's second stage to the descriptor registers.

Own checks on the routed netlist
--------------------------------

Scan shift through all 16 chains, the four-state run and the divider-sync run pass on ``build/flow/final.v``; each
``-faults`` target failed on its bad input as it must. ``make figures``: SLVT 6,370 of 117,371 cells (5.4%),
starting utilization 54.04%, utilization of the routed database 60.40%. ``make clock-report`` fails, with the
misses above.

The layout picture is ``doc/routed.png`` (``make report-routed``, mode func at SS, scaled to 500 pixels).

What it decided
---------------

- The scan stitch now gates every scan_out with test_mode (next commit), which the gate simulation, power and IR
  checks need before they can say more. The scan shift and floorplan checks follow the chain through that gate
  only where its other input is test_mode; each was seen to fail on a gate fed by scan_en instead.
- Five pending rows (parasitics, corners, sdc, constrained, exceptions) and the record row are gone: those checks
  pass on the routed design.
- Closure work, in order: the detours of bank 1's write data (setup, slew), then the router's pass count (M2 and
  M3 at cell pins), hold in mode shift on the slice inputs, and the clock tree's insertion and skew.

A trial run beside this one, not on main: the reorder SRAMs' clocks hung 60 ps ahead of the registers' mean
(any net of the tree as candidate, eight nearest by distance) gave 12,547 hold buffers instead of 11,313 and
448 setup violators after repair instead of 114 (-42.5 ps worst, against -40.2), and put the tracker's clocks
at nets 200 ps early. It is dropped.
