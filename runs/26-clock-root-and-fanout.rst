26: a lower core_clk tree and a fan-out limit, from a clean folder to sign-off
================================================================================

Run 25 left three items open: core_clk insertion at SS (377.5 ps against 350, the SRAM clock pins the latest
sinks), data slew at FF and TT on two nets of 57 and 61 loads, and one router violation at the keep-out's edge.
No database of runs 24 and 25 was kept on this machine, so this run starts from synthesis in an empty folder.

Changes (c104a8f, with the plan's text in 5695910)
--------------------------------------------------

The tree stage was read on this run's placement before the change, with a session of one corner at SS on the
stage's own estimate (``set_wire_rc -clock -layer M5``, no derate, no uncertainty; made for this reading, not
committed). By sink group:

.. code-block:: text

   sinks                          d180b47 (run 25's tree script)         c104a8f
   gated registers   23,279       mean 337.7, p99 354.7, max 367.0       mean 321.3, p99 339.0, max 344.5
   free registers     2,452       mean 351.1, p99 368.0, max 371.6       mean 310.6, p99 332.2, max 333.1
   SRAM clock pins       19       mean 373.1, max 385.3                  mean 322.9, max 339.7
   cfg_clk registers     71       mean 358.5                             mean 340.6
   slice_clk registers 3,029      gated mean 341.7, max 357.5            gated mean 319.5, max 334.9

Read from the paths:

- The free core registers were padded to 351.1 ps, 13 ps past the gated registers' mean, since the padding adds
  whole levels of about 23 ps until the mean is within 8 ps of the target. The SRAMs hang on the free registers'
  tree, one buffer and one wire below a leaf's parent (about 45 ps after the parent's edge), so they were the
  latest sinks. A level that takes the free registers' mean over the target is now taken out again: 348.5 ps with
  one level against 370.5 with two, on the stage's two-corner estimate.
- The gated tail was the ICGx5 copies with 25 to 32 registers (40 ps from CLK to GCLK at SS; an ICGx8DC with 36
  took 30 ps): ICGx8DC now starts above 24 registers.
- The root mux (the RTL's AO22x2 in RVT) and the port driver took 44.0 ps; in SLVT, as every other tree cell,
  29.2 ps.
- A BUFx16f halfway up the 133 um wire from the root driver to the core trees' heads was added for the same
  reason as the slice trunk repeaters. On this estimate it gave nothing: 75.9 ps from the root driver's output
  to the first tree buffer's output with it, 75.3 without. It stays in this run; its effect on the routed tree
  is read below.
- The SRAM buffer beside its leaf buffer, driving the wire to the pin, was tried first and read the same as at
  the pin (pins 361 to 388 ps, against 361 to 385); the buffer stays at the pin, as the strongest tree buffer
  (BUFx12f), and a pin still later than the target may move one level up. On this run none moved.

The flow's repairs now hold nets to 32 loads (``set_max_fanout`` in ``flow/tsp_flow.sdc`` only; sign-off's
constraints are unchanged): the placement repair found 716 nets over it and inserted 1,077 buffers in 723 nets.

How the run was made
--------------------

In one empty build folder, with the checkout's files as committed at c104a8f: ``make`` of the stages to
``placed.odb`` (NUM_CORES=8; synthesis to the grid 3 min, global placement 20 min, placement repair 2 min); the
tree stage at c104a8f's ``flow/cts.tcl`` ran in a copy of that folder (8 threads, 20 min) and its ``cts.odb`` was
copied back; then ``make`` of the stages from the crossing balance to the route (NUM_CORES=8, the router at its
pinned 12 threads), then ``make signoff NUM_CORES=8 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record``. 5695910 changed
only comments in ``flow/cts.tcl``, whose date was set back so that the tree stage was not run again.

Stage times: synthesis to the power grid 3 min, global placement 20 min, placement repair 2 min (to 03:16); the
tree stage 20 min in its copy; the crossing balance, the three repairs after the tree, the global route and its
repairs 22 min; the detailed route 1 h 56 min (05:02 to 06:58); extraction, the ECO's four steps, the final
database and the views 21 min. The flow alone, without the wait between the placement and the tree stage, took
about 3 h 25 min.

The tree and the repairs
------------------------

The tree stage (``build/flow/logs/cts.log``): 1,293 clock gate copies over 250 of 488 gates, the slice gate in 11
regions with 14 trunk repeaters, and one repeater on the core trunk, 67 um up from the root, driving the heads
of the gated and free core trees:

.. code-block:: text

   core trunk repeater clkbuf_root_repeater16875 at (87.5 67.3) drives 2 loads
   balance core_free    a level to 350.7 ps taken out again
   balance core_free     1 buffers, mean latency  305.1 ->  328.8 ps (target  344.4)

(two-corner session: these latencies read about 24 ps above the one-corner figures above). The crossing balance
found 17 of 3,025 slice_clk registers early and added 6 delay cells in 2 rounds (run 24: 39, 14 cells). Hold
cells after the tree: 718 at SS, 923 on core_clk paths at FF and 2,215 on divided-clock paths at FF (run 24:
1,104, 1,044 and 2,257). The repair on the global route (``build/flow/reports/global_route_repair.txt``):

.. code-block:: text

   global route repair setup at slow, before: setup WNS -28.6 ps, TNS -2433.6 ps, hold WNS 15.1 ps, slew misses 47
   ... after the incremental route (setup): setup WNS 3.9 ps, TNS 0.0 ps, slew misses 0
   global route repair hold_core at slow fast, before: hold WNS -97.0 ps; after the incremental route: 10.0 ps
   global route repair setup_final at slow, after the incremental route (setup_final): setup WNS 10.1 ps,
     TNS 0.0 ps, hold WNS 27.1 ps, slew misses 0

The route
---------

The detailed route (12 threads, jemalloc) went 57,425, 11,430, 9,533, 304, 24, 4, 3, 3 and 0 violations over
passes 0 to 8, in 1 h 51 min of routing with a peak of 40.4 GB; 1,102,364 um of wire and 1,457,079 vias. The
router's session crashed in its destructor after ``route.odb`` was written, as in runs 23 and 24, and the recipe
took it. No violation is left at the keep-out's edge or anywhere else (runs 24 and 25: one, at the keep-out).

The ECO on the route (``build/flow/logs/eco_vt_*.log``):

.. code-block:: text

   eco_vt setup at slow, before: setup WNS -33.3 ps, TNS -933.3 ps, hold WNS 22.0 ps, slew misses 54
   eco_vt setup round 1: 151 endpoints under 10 ps, 507 cells swapped to SL
   eco_vt setup: 507 cells swapped for setup, 23 drivers for data slew over 300 ps
   eco_vt setup at slow, after the slew swaps: setup WNS 10.6 ps, TNS 0.0 ps, slew misses 0
   eco_vt hold_fast at fast, before: setup WNS 164.4 ps, hold WNS -8.0 ps, TNS -28.8 ps, slew misses 7
   eco_vt hold_fast hold round 1: 11 endpoints under 3 ps of hold, 11 cells swapped slower
   eco_vt hold_fast at fast, after: hold WNS 3.2 ps, TNS 0.0 ps, slew misses 7
   eco_vt hold_typical at typical, before: setup WNS 105.8 ps, hold WNS 13.0 ps, slew misses 0
   eco_vt check: 541 swaps stand; logic cells by flavour: R 63727, L 35626, SL 7796

The route's slew misses at SS were 54 (run 24: 28), most of them on the slot array's ``alloc_hit`` nets from
INVx1 drivers, and the drivers' swaps took them all. The 7 at FF are the loads of one net, read in a session of
one corner at FF on the route's extraction (made for this reading, not committed):

.. code-block:: text

   329.7 _113777_/A2 net net9038 (31 pins) driver place9039 BUFx10_ASAP7_75t_SL
   329.6 _113867_/A2   ... 326.9, 324.7, 321.6, 320.2 on five more loads of net9038

``net9038`` has 30 loads within the fan-out limit; its driver is SL already after the ECO, so no swap takes it.
Run 25's two nets (57 and 61 loads) are gone with the limit.

Clock report
------------

``make clock-report`` on the views' SPEF (run by hand beside the sign-off, into a folder of its own; ``make
signoff`` runs it again after the sign-off command):

.. code-block:: text

   slow     core_clk  25751 sinks  267.1 / 305.1 / 339.9 ps  target 350  skew 47.9  PASS
            slice_clk  3029 sinks  263.7 / 304.2 / 320.5 ps  target 420  skew -44.8 PASS
            cfg_clk      71 sinks  331.0 / 332.6 / 335.0 ps  target 420  skew -2.7  PASS
   slow     crossings: core_clk -> slice_clk worst -37.4 ps, slice_clk -> core_clk 39.3 ps, none over 80   PASS
   typical  core_clk 273.2 ps max, skew 40.4; crossings within 35.5 ps                                  PASS
   fast     core_clk 239.3 ps max, skew 38.9; crossings within 36.3 ps                                  PASS

Core_clk insertion at SS is met for the first time on a route: 339.9 ps against 350 (run 25: 377.5), with the
skew at 47.9 ps (run 25: 74.1) and the crossing skew at 39.3 ps (run 25: 49.8).

The layout picture is ``doc/routed_run26.png`` (``make layout-picture``).

Sign-off
--------

``make signoff`` started its sign-off command at 07:19 on this run's views. The machine was shut down while the
command was still running, and the build folder and the logs were lost with it. The items that its
log had reported by then, as read from the log before the shutdown: lock, size, structure, bench, design,
coverage, placement, crossings, equiv, mutants, lvs, rtl, parasitics, slack (42 of 42 timing items), corners,
macros and power passed; electrical was open (slew at FF in modes func and shift, the 7 pins of ``net9038`` above,
worst 0.3297 ns at ``_113777_/A2``); antenna, frozen and rebuilt were not applicable. drc, routing, ir, gatesim,
clocks, sdc, exceptions, constrained and goals had not reported, and no verdict was given. The same commit's flow
was run again from an empty folder as run 27.
