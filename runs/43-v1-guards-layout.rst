43: layout of 0d75068 with the router's V1 guards
=================================================

Run 42's sign-off, cut off by the machine's shutdown, had failed drc on one V1.S.2 marker: the router's access via on
an ICGx8DC clock gate copy's CLK pin, corner to corner with one of the cell's own V1 shapes. The router checks V1
against V1 at the technology's 18 nm in every direction and the deck's corner-to-corner rules are 23 to 30 nm, so the
router's report was empty. fc51ecc puts V1 guards on each ICGx8DC while the router runs (``flow/detail_route.tcl``):
five boxes in the cell's own coordinates over every place of a VIA12 cut on the CLK pin's M1 that would stand 18 to
30 nm corner to corner from one of the cell's V1 shapes, removed before the database is written.
``scripts/v1_guards.py`` works the boxes out from the cell's LEF, and ``make check-v1-guards`` compares them with the
flow (its ``-faults`` target fails on ``tests/cases/v1_guards_missing_box.tcl``, a copy with one box left out).

Before the run, the guard code was run on a small database of four ICGx8DC cells, one in each orientation (R0, MX, MY,
R180): each guard landed at 18.4 nm (30.0 nm for the fifth box) from the nearest V1 of the CLK pin as OpenROAD's own
pin geometry gives it, and on the CLK pin's M1, in all four.

Layout
------

``make signoff NUM_CORES=8 SIGNOFF_CORES=11 SIGNOFF_ARGS=--record`` in an empty build folder of a clean clone at
fc51ecc (RTL of 0d75068), started at 02:53. Up to the global route the flow is run 42's, and its databases match:
98,686 synthesized cells; 104,276 placed, setup at SS on placement parasitics -39.0 ps on core_clk and -21.7 ps on
core_clk to slice_clk, as in run 42.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figure
   * - synthesis
     - 02:56
     - 98,686 cells, as run 42
   * - detailed placement
     - 03:26
     - 104,276 cells; setup at SS on placement parasitics -39.0 ps on core_clk, -21.7 ps on core_clk to slice_clk,
       as run 42
   * - clock tree and its repairs
     - 04:27
     - 581 hold buffers at SS, 737 on core_clk paths at FF, 2,225 at FF on the divided-clock paths, as run 42
   * - global route and its repair
     - 05:01
     - setup at SS -10.1 ps after the last session with the enables' derate, hold +26.0 ps at SS, as run 42 (whose
       global route read +10.02 ps of setup at SS without the derate)
   * - detailed route
     - 07:41
     - 5,445 V1 guards (1,089 ICGx8DC cells, five each); pin access completed without DRT-1231 (653 unique instance
       patterns, no standard-cell pin without an access point); 12 threads, peak 42.2 GB; violations after passes 0 to
       8: 65,984, 13,940, 12,725, 466, 19, 11, 11, 1, 1 (run 42: 65,978, 13,949, 12,671, 469, 12, 8, 8, 1, 1); the
       final report is empty
   * - Vt-swap ECO
     - 07:55
     - setup at SS -31.4 ps on the route's extraction before (27 data slew misses at SS over 300 ps); 1,246 setup
       swaps and 12 slew drivers to SL, 5 cells slower for hold at FF; setup +10.6 ps at SS, hold +4.5 ps at FF,
       +12.6 at TT and +22.8 at SS; no data slew over 300 ps; logic cells by flavour R 64,963, L 37,347, SL 9,594
   * - final database and views
     - 08:10
     - GDS, LEF, Liberty and SPEF for SS, TT and FF, netlist, SDC for func and shift

The layout picture is ``doc/routed_run43.png`` (``make layout-picture`` in the clone).

Sign-off
--------

``signoff run signoff/tsp.toml -j 11 --record --out build/signoff/tsp`` (the recipe of ``make signoff``), 08:10 to
09:48: **SIGNOFF PASS tsp: 27 passed**; not applicable: lock (the clone holds no lock folder), frozen, antenna,
rebuilt, levels, faults, record. drc passes 3 of 3 (run 42's V1.S.2 marker is gone), slack 42 of 42 (setup +10.6 ps,
hold +4.5 ps, as recorded in ``runs/signoff.csv``), electrical 13 of 13, clocks 16 of 16, routing 5 of 5, lvs, gatesim
24 of 24, equiv, power (160.7 mW) and ir among them. The project's checks that the recipe runs after it all passed,
and each bad input failed its check: scan shift (16 chains on ``build/flow/final.v``), four-state, divider sync, clock
report at SS, TT and FF (crossing skew within 39.2 ps; its bad input failed on crossing skew, 1007.2 ps), SLVT 8.6%,
starting utilization 55.05%. The throughput misses of ``signoff/pending`` are judged by ``make throughput-depth8`` and
``make throughput-depth16``, not by this run, and stay listed.
