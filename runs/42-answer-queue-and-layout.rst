42: an answer queue of 8, and the layout of its RTL
==================================================

Two throughput tests of the bench missed 900 rows per kcycle on traffic inside the figure's conditions:
``dirty25_any_order`` (25% dirty lines, both partners 9 to 36 ns, the snoop partner offering its ready answers in
random order) and ``latency_limits`` (10% dirty lines, partner means just under both latency limits). This run
changes the RTL once for the first (0d75068), finds no change for the second within the interface specification's
slot rule, and lays out the RTL of 0d75068 with ``make signoff`` from an empty build folder.

Throughput at 25% dirty lines, answers in random order
------------------------------------------------------

All figures are ``scripts/workload_depth.py --depth 8`` (rows per kcycle over the test's 60,000-cycle window) in work
copies of the tree at df4d7b0 with one parameter of ``rtl/tsp_pkg.sv`` changed. The hold counts are the bench's own
``window:`` lines; the pipeline counts come from a work copy of the bench that also counted why the descriptor unit
and the answer path's push stage waited (``runs/42-bench-counts.patch``).

.. list-table::
   :header-rows: 1

   * - Answer queue, snoop line buffers
     - Seeds
     - dirty25_any_order
   * - 16, 4 (RTL of e0f5da0)
     - 1 to 12
     - 887 to 906, mean 896.3 (nine under 900)
   * - 32, 4
     - 1 to 12
     - 880 to 902, mean 889.7
   * - 4, 4
     - 1 to 12
     - 607 to 618
   * - **8, 4 (0d75068)**
     - 1 to 24
     - **902 to 922, mean 910.9**
   * - 64, 8
     - 1 to 28
     - 902 to 924, mean 912.9
   * - 32, 8
     - 1 to 24
     - 901 to 921, mean 913.2
   * - 16, 8
     - 1 to 12
     - 895 to 925, mean 913.1
   * - 16, 5
     - 1 to 12
     - 911 to 925, mean 916.4
   * - 16, 6
     - 1 to 12
     - 905 to 922, mean 914.2
   * - 32, 12
     - 1 to 16
     - 913 to 929, mean 919.2
   * - 64, 12
     - 1 to 16
     - 906 to 928, mean 917.0
   * - 32, 16
     - 1 to 16
     - 913 to 927, mean 919.1

In the counted runs (16 and 8 answers with four buffers, 32 with eight) all 256 slots were in use (the work copy's
mean of ``slots_used`` in the window: 256.0) and the descriptor unit waited for nothing but a slot. With 16 answers the data lane's beat 0 was held by ``snp_data_ready`` on 891 to
1,097 of the window's 30,000 slice edges (3.0% to 3.7%, seeds 1 to 12) and the ack lanes on 1,084 to 1,405. Answers are
processed at one per core cycle, since each reads the tracker; the push stage waited on about 1,300 of 60,000 cycles
(for the write-back sequencer, a full request queue or the parking register), which leaves the answer path about 93%
busy at 0.91 rows per core cycle. A dirty answer holds its snoop line buffer from its beat 0 until its beat 1 and read
are queued, so the clean acks queued ahead of it hold the buffer longer. With all four buffers held the data lane,
the busiest lane at 25% dirty lines, closes, and its ready answers wait at the partner, which offers them in random
order: the latest answer reached 327 ns after its probe (seed 7), and the rows behind it held their slots.

With 8 answers (seeds 2, 3, 9 and 12) the ack lanes are held on 5,309 to 5,729 slice edges (18% to 19%) and the data
lane on 102 to 122 (0.3% to 0.4%); the ack lanes carry about 67% of their two answers per edge. More line buffers
serve as well, but each adds 576 flops, and the starting utilization of e0f5da0 (55.25%) leaves 0.25 points of the
floorplan check's 1.5, room for about 300. The answer queue of 8 takes 80 flops out.

Other tests at depth 8 on 0d75068: ``dirty25`` 952 to 957 and ``dirty25_even`` 955 to 962 (seeds 1 to 12). At depth 4,
``dirty25`` 882 to 890 and ``dirty25_even`` 887 to 891 (seeds 1 to 4; listed misses, as before). The function checks
(``make function``: design, bench 16 of 16, coverage 3 of 3, mutants 2 of 2) pass on the changed tree.

The test: ``make throughput-depth8`` judges ``dirty25_any_order`` on seeds 1 to 24 against 900, and its row in
``signoff/pending`` is removed. On e0f5da0 it fails (seeds 1 to 12 above); on 0d75068 it passes on all 24.

Throughput at the latency limits
--------------------------------

``latency_limits`` on 0d75068 reads 897 to 905 at depth 8 (mean 901.8; seeds 21 to 24 read 897, 897, 898 and 899)
and 897 to 907 at depth 16 (mean 902.4; six seeds under 900), seeds 1 to 24, with the partners' means at 106.9 to
107.0 ns and 218.9 to 219.9 ns. ``latency_limits_long`` (240,000 cycles) reads 900 to 903 at depth 8 (seeds 1 to 12).
On e0f5da0, seeds 1 to 12 read 898 to 907 at depth 8 and 899 to 905 at depth 16: the answer queue does not move it.

The slots are all in use here too, and only a slot stops a line request (87 of 60,000 cycles waited for a tracker
entry, seed 5). Within the slot rule of the interface specification (a slot is held from its line request until its
row is read) the block's own intervals are at their floor: 2.5 core cycles from the line request to the probe's
transfer, 7.9 from the answer to the read (6 at the least: the tracker read and the push fill the slice cycle after
the answer's, and the port flop sends the read in the next), and 2 from the last beat to the head's read. A work copy that merges the answer path's tracker read and push
stages (``runs/42-merged-answer-stages.patch``, not timed) takes the clean answer's interval from 7.85 to 6.82 cycles
on seed 5, and ``latency_limits_long`` from 901.8 to 902.8 (mean of seeds 1 to 8): the rows that hold the slots are
the ones queued behind a busy response lane at their slice, which leaves no sooner when its read comes sooner. The
row stays in ``signoff/pending`` with its figures.

The clock report's bad input
----------------------------

``tests/cases/clock_faults.tcl`` now finds its leaf by a timing query: the clock net of the slice_clk register at the
end of the worst core_clk to slice_clk setup path. On run 41's database (``make clock-report-faults`` with the build
folder of run 41) it took leaf ``_089756_`` (27 registers, endpoint ``snp_probe_id_0[6]``), and the clock report
failed as the check requires:

.. code-block:: text

   FAIL  slice_clk insertion delay 1380.0 ps at slow, above 420 ps
   FAIL  slice_clk skew -1047.9 ps at slow, above 80 ps
   FAIL  crossing skew 1073.6 ps from core_clk to slice_clk at slow (setup), u_probe.probe_read[1]$_SDFF_PN0_/CLK to snp_probe_addr_0[23]$_DFFE_PP_/CLK
   FAIL  crossing skew 1058.1 ps from core_clk to slice_clk at slow (hold), line_addr[25]$_DFFE_PP_/CLK to snp_probe_addr_0[25]$_DFFE_PP_/CLK

Data slew at FF before routing
------------------------------

Run 41's one data slew miss, net11524 (324.8 ps at FF on the route's extraction against 320), read 237.4 ps at FF on
its global route after the repairs (``estimate_parasitics -global_routing`` on ``global_route_repair.odb``, fast
corner alone), 27% under the extraction and under the fast session's target of 256 ps. At 224 ps that global route
has 26 pins to repair at FF, at 237 ps 9, at 256 none. ``GR_FAST_SLEW_MARGIN`` is 30 (224 ps) for this layout.

Layout
------

``make signoff NUM_CORES=8 SIGNOFF_CORES=11 SIGNOFF_ARGS=--record`` in an empty build folder of a clean clone at
797b87b (RTL of 0d75068), started at 21:38.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figure
   * - synthesis
     - 21:41
     - 98,686 cells (run 41: 99,446); starting utilization 55.05%
   * - detailed placement
     - 22:10
     - 104,276 cells; setup at SS on placement parasitics -39.0 ps (122 core_clk endpoints, the delivery's bank
       select fan-out into ECC stage 1) and -21.7 ps on core_clk to slice_clk (run 41: +0.2 ps)
   * - clock tree and its repairs
     - 23:02
     - setup at SS -45.0 ps with the enables' derate of 1.12 after the tree's setup repair (worst at a clock gate's
       enable); 581 hold buffers at SS, 737 on core_clk paths at FF, 2,225 at FF on the divided-clock paths
   * - global route and its repair
     - 23:26
     - setup at SS -155.0 ps before repair, -10.1 ps after the last session with the derate (one endpoint,
       ``eng_desc_ready``); 7 pins repaired at FF at the 224 ps target; hold +26.0 ps at SS. Without the derate
       (``flow/judge_global_route.tcl`` on ``global_route_repair.odb``): setup **+10.02 ps** at SS, hold +26.03 ps
   * - detailed route
     - 01:38
     - 12 threads, peak 42.0 GB; violations after passes 0 to 8: 65,978, 13,949, 12,671, 469, 12, 8, 8, 1, 1; the
       final report is empty
   * - Vt-swap ECO
     - 01:52
     - 1,253 setup swaps and 12 slew drivers to SL; setup +10.6 ps at SS, hold +4.5 ps at FF, +12.6 at TT and +22.4
       at SS on the route's extraction; no data slew over 300 ps at any corner; cells by flavour R 64,960, L 37,343,
       SL 9,601
   * - views
     - 02:07
     -

Sign-off
--------

``signoff run signoff/tsp.toml -j 11 --record`` started at 02:06 and did not end: the machine was shut down about 50
minutes in, and the build folder was lost with it, so no record of it is in ``runs/signoff.csv``. The items whose
results had been printed:

.. list-table::
   :header-rows: 1

   * - Result
     - Items
   * - PASS
     - size, design, structure, coverage, bench (16 of 16), placement, crossings, equiv, grid, mutants, lvs, rtl,
       gatesim (24 of 24), macros, power, electrical (13 of 13), parasitics, slack (42 of 42), corners
   * - N/A
     - frozen, lock (the clone holds no lock folder), rebuilt, antenna
   * - FAIL
     - drc, 3 of 4: one judged V1.S.2 marker at (98.27, 46.60) um
   * - not printed
     - routing, clocks, ir, sdc, constrained, exceptions, goals, faults, levels, record; the project's own checks
       did not run

The V1.S.2 marker stands on the router's access via on the CLK pin of the ICGx8DC clock gate copy
``_158571__region5`` (net ``clknet_leaf_397_core_clk_g``), corner to corner with one of the cell's own V1 shapes, the
same class as run 30's marker on another ICGx8DC. The router checks V1 against V1 at the technology's 18 nm in every
direction, and the deck's corner-to-corner rules are 23 to 30 nm, so its own report is empty. The flow of fc51ecc puts
V1 guards on each ICGx8DC while the router runs (``flow/detail_route.tcl``), over every place of a VIA12 cut on the
CLK pin's M1 that would stand 18 to 30 nm corner to corner from one of the cell's V1 shapes. Run 43 lays out the
same RTL with it.

Result
------

The answer queue of 8 meets ``dirty25_any_order`` at depth 8 on seeds 1 to 24; ``latency_limits`` over 60,000
cycles stays listed at depths 8 and 16. Run 42's layout met setup, hold and slew at every corner in the items that
sign-off printed and left one V1.S.2 marker; it was not signed off.
