Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the setup uncertainty, with parasitics estimated from placement: with ideal clocks up to run 05, with the built tree from run 06. Hold is at the fast corner (FF). Cells count every placed instance except taps and the 19 macros. Area is standard-cell area. Hold is not measured before the clock tree, nor overflow and DRC before routing; those are marked n/a.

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
   * - `06 <06-clock-tree.rst>`_
     - 8d90958
     - 4
     - clock tree, setup and hold repair
     - -94.0
     - -5,707
     - -73.4 ps, 19,521 buffers
     - n/a
     - n/a
     - 125,611
     - 20,110 (with scan, tree and hold buffers)
   * - `07 <07-signoff-after-tree.rst>`_
     - b1a569d
     - 4
     - whole sign-off run and own checks on the clock-tree database
     - as run 06
     - as run 06
     - as run 06
     - n/a
     - n/a
     - 125,611
     - 20,110
   * - `08 <08-clock-root-scan-order.rst>`_
     - 862ab8e
     - 4
     - clock tree, setup and hold repair
     - -38.3
     - -449
     - +2.4 ps, 11,313 buffers
     - n/a
     - n/a
     - 117,371
     - 19,513
   * - `09 <09-first-route.rst>`_
     - cba2dfa
     - 4
     - global route; detailed route stopped in its first pass (88,496 violations at 90%)
     - -922.2 (global-route parasitics)
     - -13,352
     - as run 08
     - 0
     - n/a
     - 117,371
     - 19,513
   * - `10 <10-trunk-rule-route.rst>`_
     - 7cb4e08
     - 4
     - detailed route passes 0 and 1 (57,157 and 10,961 violations; 125,436 after pass 0 with the old trunk rule); database lost
     - not measured
     - not measured
     - as run 08
     - 0
     - 10,961 (router, after pass 1)
     - 117,371
     - 19,513
   * - `11 <11-first-signoff-routed.rst>`_
     - bea30a7
     - 4
     - detailed route pass 0 (57,157 violations), fill, GDS, views, whole sign-off run (14 checks pass)
     - -743.8 (extracted, SS)
     - -14,090 (signoff, 619 endpoints)
     - -44.6 ps at FF (3,220 endpoints)
     - 0
     - 57,157 (router); 18 of 21 DRC rule items fail
     - 117,371
     - 19,513
   * - `11 <11-first-signoff-routed.rst>`_ (trial beside it, not on main)
     - bea30a7 with a trial change
     - 4
     - clock tree and its repairs with the reorder SRAMs clocked 60 ps ahead of the registers; dropped
     - -42.5 (after the tree's repair, placement parasitics)
     - not measured
     - met at FF after 12,547 buffers (run 08: 11,313)
     - n/a
     - n/a
     - not counted
     - n/a
   * - `12 <12-scan-gate-and-column-gaps.rst>`_
     - aec3b91
     - 4
     - clock tree and global route, twice: gated scan outputs (A) and A with 4.32 um gaps in the reorder columns (B); judged at global route
     - A -675.3, B -162.3 (global-route parasitics)
     - A -7,600, B -16,085
     - A -61.0 ps after 12,651 buffers; B met, 10,011 buffers
     - 0
     - n/a
     - A 118,722 after hold repair; B not counted
     - n/a
   * - `13 <13-views-readback.rst>`_
     - 4131f25 (run 11's database)
     - 4
     - hand-off views with arcs on every port, crossing skew per corner, divider sync through domain resets, views read back; no flow stage run again
     - -743.8 (run 11, unchanged)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `14 <14-two-columns-and-gate-copies.rst>`_
     - 38f3d3b with the frozen netlist of 25e14d3
     - 4
     - two facing columns of nine, clock gates split by region, SLVT tree, HB4xp67 for hold; clock tree and global route, judged there
     - -85.7 (global-route parasitics)
     - -16,666.5
     - met after 2,511 buffers; -11.1 ps at SS on global-route parasitics
     - 0
     - n/a
     - 109,799 after hold repair
     - n/a
   * - `15 <15-new-rtl-at-global-route.rst>`_
     - RTL of 8d66dda, flow of 38f3d3b with the slice gate whole at the root
     - 4
     - synthesis to global route with the RTL changed after freeze; judged at global route
     - -186.6 (global-route parasitics)
     - -61,424.8
     - met after 2,091 buffers; -86.2 ps at SS on global-route parasitics
     - 0
     - n/a
     - 94,865 synthesized, 99,111 placed
     - 17,279 (placed)
   * - `16 <16-slice-regions.rst>`_
     - RTL of 8d66dda (run 15's placement), flow of 38f3d3b
     - 4
     - clock tree with the slice gate split by region, to global route; judged there
     - -110.0 (global-route parasitics)
     - -8,396.6
     - met after 2,100 buffers; -12.6 ps at SS on global-route parasitics
     - 0
     - n/a
     - n/a
     - n/a
   * - `17 <17-core-reset-copies.rst>`_
     - b9e9c0a (RTL), flow of f2afb64
     - 4
     - synthesis to global route with the core reset copies; judged there
     - -187.4 (global-route parasitics)
     - -18,841.8
     - met after 2,926 buffers; -53.8 ps at SS on global-route parasitics
     - 0
     - n/a
     - 94,600 synthesized, 99,014 placed
     - 17,293 (placed)
   * - `18 <18-west-strip.rst>`_
     - b9e9c0a (RTL), flow of the commit recording it (west strip 32.4 um)
     - 4
     - macros to global route with the reorder columns 7.6 um further west, judged there; detailed route pass 0 (32 min), judged from its snapshot
     - -125.3 (global-route parasitics); -130.2 (extracted after pass 0)
     - -8,675.0; -10,988.8
     - met after 2,735 buffers; +7.5 ps at SS on global-route parasitics, -17.9 ps at SS extracted after pass 0
     - 0
     - 42,881 router violations after pass 0
     - 98,957 placed
     - 17,264 (placed)
   * - `19 <19-stronger-clock-buffers.rst>`_
     - run 18's placement, flow of 5936956 with larger clock buffers
     - 4
     - clock tree only; stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `20 <20-first-whole-route.rst>`_
     - b9e9c0a (RTL), run 18's global route (f6ef074), router of 5be54c6
     - 4
     - detailed route to pass 10 at 8 threads (2 h 31 min), final, views, signoff (SIGNOFF FAIL)
     - -125.2 (extracted, SS)
     - -8,762
     - -16.9 ps at SS, -22.6 ps at FF (extracted, func)
     - 0
     - 15 router violations; signoff drc (judged rules) and lvs pass
     - 104,203 placed
     - 18,171 (routed)
   * - `21 <21-rebuild-and-eco.rst>`_
     - de7302f (RTL of b9e9c0a), ECO of the commits recording it
     - 4
     - synthesis to detailed route again from a clean folder (route 2 h 18 min at 8 threads); ECO repairs made, ECO route out of memory; sign-off on the route without the ECO: SIGNOFF OPEN (24 passed; routing, slack, clocks, electrical open and pending)
     - -120.9 (extracted, SS); -54.8 after the ECO's setup repair, unrouted
     - -8,417 (signoff); -11,262.7 by the ECO's own extraction
     - -21.4 ps at SS, -20.2 ps at FF (signoff); +5.1 (SS) and +5.0 (FF) after the ECO's repairs, unrouted
     - 0
     - 14 router violations (macro abutments)
     - 104,185 placed (routed, without the ECO)
     - 18,169 (routed)
   * - `22 <22-spaced-macros-and-repairs-before-route.rst>`_
     - 38b565b (RTL of b9e9c0a), clean checkout
     - 4
     - make signoff from a clean checkout: synthesis to detailed route (0 violations after pass 7, 1 h 14 min at 12 threads); router crashed at exit, route.odb deleted; resumed by hand from the pass-6 snapshot: SIGNOFF OPEN (24 passed; routing 1 marker, slack, clocks, electrical open and pending)
     - -115.7 at global route; -165.5 (extracted, SS)
     - -9,794 at global route; -14,430 (signoff)
     - met at SS; -9.8 ps at TT, -17.9 ps at FF (35 endpoints)
     - 0
     - 1 marker in the pass-6 snapshot (0 after pass 7)
     - 107,560 (routed)
     - 18,632 (routed)
   * - `23 <23-global-route-repair.rst>`_
     - 7ccea61 (RTL of b9e9c0a), clean checkout
     - 4
     - make signoff from a clean checkout, completed (3 h 58 min): repair on the global route's parasitics, detailed route 0 violations (1 h 32 min at 12 threads, the router's exit crash handled by the recipe): SIGNOFF OPEN (25 passed; slack, clocks, electrical open and pending); signoff --release: SIGNOFF FAIL on the same three
     - +10.2 at global route after its repair; -31.4 (extracted, SS, 41 endpoints)
     - 0 at global route; -353 (signoff)
     - met at SS, TT and FF in both modes (worst +1.0 ps)
     - 0
     - 0
     - 108,280 (routed)
     - 18,712 (routed)
   * - `24 <24-vt-eco-and-clock-nets.rst>`_
     - 09c07e4 (RTL of b9e9c0a), clean checkout
     - 4
     - make signoff from a clean checkout with the Vt-swap ECO; detailed route 1 violation (2 h 51 min at 12 threads); sign-off not ended at the record: slack open (hold -0.3 ps at FF), electrical open (slew at FF and TT), DRC and LVS fail (22 wires missing from the GDS)
     - +10.1 at global route after its repair; +14.3 on the ECO's extraction at SS
     - 0 (ECO's extraction)
     - -0.3 ps at FF, 1 endpoint
     - 0
     - 1 router violation
     - 106,530 logic cells (ECO)
     - n/a
   * - `25 <25-eco-without-extracted-wires.rst>`_
     - 0998d4f on run 24's route (09c07e4, RTL of b9e9c0a)
     - 4
     - the Vt-swap ECO with parasitics from a session that writes no database, hold swaps; sign-off: DRC, LVS, setup and hold met; data slew at FF and TT, 1 router violation open; the clock, SDC and exception items timed out
     - +14.3 on the ECO's extraction at SS; sign-off setup +17.5
     - 0
     - +3.6 ps (sign-off)
     - 0
     - 1 router violation
     - 106,631 logic cells
     - 18,547
   * - `26 <26-clock-root-and-fanout.rst>`_
     - c104a8f (RTL of b9e9c0a), empty folder
     - 4
     - a lower core_clk tree and a fan-out limit of 32; detailed route 0 violations (1 h 51 min at 12 threads); core_clk insertion met at every corner (339.9 ps at SS); data slew at FF on 7 pins of one net; sign-off cut by the machine's shutdown, its result lost (run 27 repeats it)
     - +10.1 at global route after its repair; +10.6 on the ECO's extraction at SS
     - 0
     - +3.2 ps at FF (ECO's extraction)
     - 0
     - 0
     - 107,149 logic cells (ECO)
     - n/a
   * - `27 <27-fast-corner-slew-at-global-route.rst>`_
     - b24040d (flow of c104a8f and a slew session at FF on the global route; RTL of b9e9c0a), empty folder
     - 4
     - run 26 again; the global route read run 26's slew miss (net9038) 14% low at FF, and a repair session at FF with a 20% margin buffered that net; route: log cut by the router's crash at exit in pass 7 at 5 violations, final report empty; the ECO reads no slew miss at FF (run 26: 7 pins), setup +10.1 ps at SS, hold +3.0 ps at FF; this machine about half as fast as run 26's, so only sign-off's electrical and routing items were run: both pass (electrical fails only on its pending row, now removed)
     - +10.1 at global route after its repair; +10.1 on the ECO's extraction at SS
     - 0
     - +3.0 ps at FF (ECO's extraction)
     - 0
     - 0 (signoff routing)
     - 107,150 logic cells (ECO)
     - n/a
   * - `28 <28-snoop-line-buffers-first-layout.rst>`_
     - bbcf638 (RTL with four snoop line buffers; flow of b24040d), clean clone, empty folder
     - 4
     - first layout of the current RTL; global route -126.5 ps before its repair, +10.1 ps after; detailed route 2 spacing violations at the keep-out's edge after pass 10, the session hung at exit and was killed; the ECO meets setup, hold and slew on the route's extraction; sign-off: 26 items pass, routing fails on the router's 2 violations (SIGNOFF FAIL)
     - +10.1 at global route after its repair; +11.6 on the ECO's extraction at SS
     - 0
     - +3.2 ps at FF (ECO's extraction)
     - 0
     - 2 (router's report and signoff routing)
     - 111,761 logic cells (ECO)
     - n/a
   * - `29 <29-keep-out-rows-and-hash-masks.rst>`_
     - 83a0966 (new hash masks; rows 2.16 um short of the keep-out, 57db6bb), clean clone, empty folder
     - 4
     - layout of the current RTL after two failed ECO attempts on run 28's route; global route -124.6 ps before its repair, +10.0 ps after; detailed route 0 violations after pass 7; the ECO meets setup and slew, hold +1.2 ps at FF on its extraction; sign-off: 25 items pass, routing among them; slack fails on hold at FF on two snoop data inputs (-6.5 ps) and clocks on clock pin slew at TT on 7 pins (SIGNOFF FAIL)
     - +10.0 at global route after its repair; +11.9 on the ECO's extraction at SS
     - 0
     - +1.2 ps at FF (ECO's extraction); -6.5 ps in sign-off
     - 0
     - 0 (router's report and signoff routing)
     - 112,644 logic cells (ECO)
     - n/a
   * - `30 <30-slot-hold-and-row-index.rst>`_
     - 573806c (head's row index counted, four snoop line buffers; hold at FF on divided-clock paths at the global route and clock gate copies off the macros, aee8b2b), clean clone, empty folder
     - 4
     - layout and sign-off; placement -0.7 ps; global route -94.4 ps before its repair, +10.1 ps after; detailed route 1 violation after pass 8, at the keep-out's edge; the ECO meets setup (+1.8 ps) and reads hold -5.9 ps at FF on a scan input; sign-off: 23 items pass, clocks among them; slack fails on hold at FF on scan_in[11] (-7.6 ps), drc on one V1.S.2 marker, electrical on data slew at FF on 6 pins (330.6 ps); routing open on its listed row (SIGNOFF FAIL)
     - +10.1 at global route after its repair; +1.8 on the ECO's extraction at SS and in sign-off
     - 0
     - -5.9 ps at FF (ECO's extraction); -7.6 ps in sign-off
     - 0
     - 1 (router's report and signoff routing)
     - 108,173 logic cells (ECO)
     - 16,803 (scan flops, at floorplan); 18,822 routed
   * - `31 <31-latency-limits-bound.rst>`_
     - 573806c, with work copies of the bench and RTL
     - 8 and 16
     - RTL simulation; ``latency_limits`` reaches 900 on seeds 1 to 4 only with 10 to 12 core cycles out of each slot's loop, and the block's slice-rate ports allow about 9 of its 18.6 to go; a line request in the cycle of the read that frees its slot gave 889 to 896 at depth 8 and 893 to 895 at depth 16
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `32 <32-slot-at-read.rst>`_
     - e5a0aa8 and b72be37 on branch slot-at-read (slot taken when the read is sent)
     - 8 and 16
     - RTL simulation; ``latency_limits`` 901 to 902 at depth 8 with its partners inside 220 ns, 897 to 903 at depth 16; the bench passes 16 of 16 at depth 4; 8 rows beyond the slots, since more hold the slice queue heads (64: ``dirty25`` 561 to 575)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `33 <33-metal-eco-on-run-30.rst>`_
     - 573806c, run 30's route with the metal ECO of flow/eco_run30.sh (81802a7)
     - 4
     - metal ECO and sign-off; hold cell on scan_in[11]'s path, second drivers for two slew nets, guards at the keep-out's edge and the V1.S.2 via; every net routed again from the guides, 0 violations after pass 5; one net hand-drawn after sign-off found it open; sign-off: slack, drc, electrical, lvs pass, clocks fails on clock pin slew at TT (60.737 ps on 8 pins)
     - +10.2 on the ECO's extraction at SS; met in sign-off
     - 0
     - +3.2 ps at FF, +2.2 at TT (ECO's extraction); met in sign-off
     - 0
     - 0 (router's report)
     - 108,176 logic cells (ECO)
     - 16,803 (scan flops, at floorplan)
   * - `34 <34-latency-count.rst>`_
     - 7ea0963 (test of the bench; RTL of 573806c), with a work copy of the bench
     - 8 and 16
     - RTL simulation; ``latency_limits`` counts each partner interval to the first slice edge that can take the answer or beat 1, with partners one slice cycle sooner (means 106.9 and 217.6 to 218.6 ns); 894 to 901 at depth 8, 891 to 895 at depth 16 (seeds 1 to 6); the old partners fail the limit check (221.3 ns); 6 core cycles out of each slot's loop reach 900 at depth 8, 8 at depth 16
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `35 <35-clock-strap-on-run-33.rst>`_
     - 573806c, run 33's database with flow/eco_run33_clock.tcl run by flow/eco_run30.sh (5ec5016)
     - 4
     - metal hand edit and sign-off; M5 strap and cut on _150355__region2_clock (worst clock pin at TT 60.737 to 42.6 ps); a first sign-off failed routing on the cut's stub, mended; second sign-off: SIGNOFF PASS, 27 items
     - +10.1 in sign-off (+10.2 on the ECO's extraction at SS)
     - 0
     - +3.2 ps in sign-off; +3.2 at FF, +2.2 at TT on the ECO's extraction
     - 0
     - 0 (sign-off routing, 5 of 5)
     - 108,176 logic cells (ECO)
     - 16,803 (scan flops, at floorplan); 18,822 routed
   * - `36 <36-slot-at-read-placement.rst>`_
     - 466e2d0 on branch slot-at-read (slot taken when the read is sent), empty folder
     - 4
     - detailed placement; 2 endpoints fail, both core_clk into slice_clk from a queue's read index to its request port's write data, logic that main has too; the new window paths meet with 3.3 ps and more
     - -0.5
     - -0.6
     - n/a
     - n/a
     - n/a
     - 103,100
     - 17,170 (scan flops, at floorplan); 17,861 placed
   * - `37 <37-slot-loop-cuts.rst>`_
     - 5629976, e9b6f8b, 79dc622 and 17afe03 on branch slot-loop-cuts (cuts in the slot's loop within the slot rule)
     - 8 and 16
     - RTL simulation, and CI's flow to global placement with the first steps of the placement stage; ``latency_limits`` 898 to 905 at depth 8 (two seeds under 900) and 900 to 905 at depth 16 (seeds 1 to 6), probe plus slice up to 219.9 ns; starting utilization 55.18%; 1,394 of 1,510 core_clk to slice_clk endpoints under 0 before setup repair (4 on main); the request ports hold 1,376 of the 1,510
     - -529.6 before setup repair (main -526.1)
     - n/a
     - n/a
     - n/a
     - n/a
     - 100,004 synthesized
     - 17,241 (scan flops, at floorplan)
   * - `38 <38-held-reads.rst>`_
     - 91caf95 on branch slot-at-read (held reads in a buffer of eight)
     - 4, 8 and 16
     - RTL simulation and CI's flow through global placement; ``engine_stall`` fails on the RTL before the fix and passes after it and on main's RTL; sign-off bench 16 of 16; ``latency_limits`` unchanged (901 to 907, five of twelve runs over 220 ns); starting utilization 55.90%, outside 54% +- 1.5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 99,510 synthesized
     - 17,556 (scan flops, at floorplan)
   * - `39 <39-slot-loop-cuts-placed.rst>`_
     - b17d307 (cuts 1 to 4) and 79dc622 (cuts 1 to 3) on branch slot-loop-cuts, empty folders
     - 4 (layout), 8 and 16 (throughput)
     - detailed placement; cuts 1 to 3 close like main (+0.2 ps), cut 4 leaves 3,202 endpoints under 0 (-70.8 ps); ``latency_limits`` at 79dc622 898 to 907 at depth 8 and 899 to 905 at depth 16 over 12 seeds, 901 to 903 and 900 to 904 over a window of 240,000 cycles (main 893 to 896); the head's line from the capture flops gains nothing
     - +0.2 (79dc622); -70.8 (b17d307)
     - 0 (79dc622); -126,081 (b17d307)
     - n/a
     - n/a
     - n/a
     - 103,997 placed (79dc622)
     - 17,272 (scan flops, at floorplan); 17,892 placed
   * - `40 <40-layout-of-e0f5da0.rst>`_
     - 79dc622, the RTL and flow of e0f5da0, empty folder
     - 4
     - views and the project's checks; detailed route clean after pass 7; Vt-swap ECO leaves 3 setup endpoints at SS (gather flag to clock gate enables); clock report's bad input not caught on crossing skew; sign-off not run
     - -26.2 at SS after the Vt-swap ECO (-60.4 before; +10.1 at global route)
     - -46.4
     - +3.1 at FF, +12.2 at TT
     - 0
     - 0 (router, after pass 7)
     - 110,701 logic cells (ECO)
     - 17,272 (scan flops, at floorplan); 19,137 routed
   * - `41 <41-gate-copies-and-enable-margin.rst>`_
     - e471ddb (RTL of e0f5da0; clock gate copies of at most 32 registers, a setup margin on the gates' enables before routing), empty folder
     - 4
     - views, the project's checks and sign-off; detailed route clean after pass 7; clock pin slew at TT 48.9 ps at most on the route's extraction (run 40: 80.65 at sign-off); sign-off's slack passes; electrical fails on data slew at FF on one net (324.8 ps, listed); clock report's bad input not caught on crossing skew
     - +10.3 at SS after the Vt-swap ECO (-53.6 before; +10.2 at global route)
     - 0
     - +0.8 at FF at sign-off (a scan shift path); -2.3 at FF on the ECO's extraction (one input path, passed by sign-off)
     - 0
     - 0 (router, after pass 7)
     - 111,203 logic cells (ECO)
     - 17,271 (scan flops, at floorplan); 19,563 routed
   * - `42 <42-answer-queue-and-layout.rst>`_
     - 797b87b (RTL of 0d75068, an answer queue of 8; fast-corner slew margin of 30% before routing), empty folder
     - 4
     - views and a sign-off that the machine's shutdown cut off; detailed route clean after pass 8; every sign-off item that printed passed (slack 42 of 42, electrical 13 of 13, lvs, gatesim among them) but drc, one V1.S.2 marker on an ICGx8DC's CLK access via
     - +10.6 at SS on the ECO's extraction; slack passed at sign-off (+10.0 at global route without the derate)
     - 0
     - +4.5 at FF, +12.6 at TT on the ECO's extraction; slack passed at sign-off
     - 0
     - 0 (router, after pass 8); 1 V1.S.2 marker at sign-off
     - 104,276 placed
     - not read (the build folder was lost with the machine)
   * - `43 <43-v1-guards-layout.rst>`_
     - fc51ecc (RTL of 0d75068; V1 guards on each ICGx8DC's CLK pin while the router runs), empty folder
     - 4
     - views and sign-off; detailed route clean after pass 8 with 5,445 guards; stages up to the global route match run 42's
     - +10.6 at SS on the ECO's extraction (+10.0 at global route without the derate, as run 42)
     - 0
     - +4.5 at FF, +12.6 at TT on the ECO's extraction
     - 0
     - 0 (router, after pass 8)
     - 104,276 placed; 111,904 logic cells after the ECO
     - not read
   * - `44 <44-answer-push-and-latency-band.rst>`_
     - 31a5b85 with work copies: the bench's slice delay changed (``runs/44-sweep.py``), and ``runs/44-answer-push.patch``
     - 8 and 16 (throughput), 4 (layout)
     - RTL simulation and detailed placement; ``latency_limits`` moves with its partners' delay (52: 903 to 911 at 216.2 to 216.8 ns; 54: 897 to 905 at 218.9 to 219.9 ns; 55: every seed over 220 ns); the answer pushed from the tracker's output reads 900 to 908 at depth 8 and 898 to 909 at depth 16, and misses setup at placement (with the entries released a cycle later: 899 to 907 and 900 to 908, placement -35.9 and -34.4 ps); ``latency_limits_long`` on main reads 898 to 903 at depth 8 over seeds 1 to 24 (two under 900)
     - -56.1 core_clk, -59.6 core_clk to slice_clk (the whole patch; main -39.0 and -21.7)
     - -20,932.7 and -47,777.6
     - n/a
     - n/a
     - n/a
     - 104,200 placed
     - 17,888 (placed cells)
