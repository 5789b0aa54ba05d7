25: the Vt-swap ECO without writing extracted wires, and hold swaps, on run 24's route
=======================================================================================

Run 24's sign-off failed DRC (V1.M2.EN.2 28,215 markers and five more judged rules), LVS (22 wires of the
database missing from the GDS) and left its routing check running for over two hours; run 23, routed by the same
router with the same settings, was clean. Its hold at FF missed by 0.3 ps on one scan path that was short in the
route already. Both are answered in 0998d4f.

Cause of run 24's DRC, LVS and routing failures
-----------------------------------------------

The router's own check (``drt::check_drc`` over the box 0 to 20 um by 0 to 25 um, sessions made for this
reading, not committed) on run 24's databases:

.. code-block:: text

   route.odb                                     0 markers
   eco_vt_setup.odb, eco_vt.odb, final.odb  17,773 markers (Rect Only 7,889, Short 4,238, Min Area 3,251,
                                                     Metal Spacing 927, EOL keep-out 753, EOL spacing 449,
                                                     Corner Spacing 179, LEF58 enclosure 87)
   route.odb after extract_parasitics alone 17,773 markers

``extract_parasitics`` reorders each net's wire in the database that it reads, and in doing so drops the
router's patch rectangles and the extensions of wire ends. Net ``_019658_`` written as DEF before and after:

.. code-block:: text

   route.odb      ... NEW M1 ( 12105 15435 ) VIA12  NEW M2 ( 12105 15435 ) VIA23 ...
                      NEW M2 ( 12105 15435 ) RECT ( 0 -9 23 9 ) ;
   eco_vt_setup   + ROUTED M1 ( 12105 15435 ) VIA12 VIA23 ( * 15276 ) VIA34 ( 12033 * ) VIA34 ...   (no RECT)

Each ECO step of run 24 extracted in the session that then wrote its database, so the final database had lost
the patches: a stacked V1 and V2 then has only the vias' own M2 (5 nm past the cut), which the deck's V1.M2.EN.2
flags; the GDS writer joined 25 short end segments (``Joining path`` warnings in ``logs/gds.log``) and lost the
22 wires that LVS named; and sign-off's routing check, which reads the GDS's wires back and runs the router's
check by strips, found 12,899 markers in its first strip (Min Area 10,000, Corner Spacing 2,892), which is why it
had not ended. The fix (``flow/extract.tcl``, make stage ``route.spef``): the routed wires' parasitics come from
a session that writes no database, and every ECO step reads that SPEF; the swaps change no wire, so the one SPEF
serves every step. ``flow/eco.tcl``, not in ``make signoff``, extracts from a copy of its database in a child
session. Run 24's ECO figures were the same on this SPEF as on its own extraction (setup -46.9 ps at SS before
the swaps, +14.3 after), so the damage touched the geometry and not the parasitics.

Hold at FF
----------

The hold steps now also slow one cell of each path still under the 3 ps hold margin after the swaps back (SL to
L, L to R; the cell nearest the endpoint, never the capturing register). At FF (``eco_vt_hold_fast.log``):

.. code-block:: text

   eco_vt hold_fast at fast, after the swaps back: setup WNS 174.2 ps, hold WNS -0.3 ps, TNS -0.3 ps
   eco_vt hold_fast: hold -0.3 ps at u_probe.in_use[116]$_SDFFE_PN0P_/SI, u_probe.probe_entry\[4\]\[47\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L swapped to R
   eco_vt hold_fast: hold 0.1 ps at u_rob.g_channel[3].u_gather.line_data[993]$_DFFE_PP_/D, u_rob.beat_data\[1025\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L swapped to R
   eco_vt hold_fast: hold 0.9 ps at u_rob.u_bank1.g_word[7].u_sram.u_macro/wd_in[27], u_rob.u_bank1.g_word\[7\].u_sram.wdata\[27\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L swapped to R
   eco_vt hold_fast: hold 2.1 ps at u_probe.u_tracker.u_macro/wdata_in[7], line_addr\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L swapped to R
   eco_vt hold_fast: hold 2.4 ps at u_rob.g_channel[3].u_gather.line_data[41]$_DFFE_PP_/SI, wire20378 BUFx6f_ASAP7_75t_L swapped to R
   eco_vt hold_fast: hold 2.8 ps at u_probe.u_tracker.u_macro/wdata_in[18], line_addr\[18\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L swapped to R
   eco_vt hold_fast hold round 2: 0 endpoints under 3 ps of hold, 0 cells swapped slower
   eco_vt hold_fast at fast, after: setup WNS 174.2 ps, hold WNS 3.7 ps, TNS 0.0 ps, slew misses 28
   eco_vt check at slow, after the swaps: setup WNS 14.3 ps, TNS 0.0 ps, hold WNS 21.9 ps, slew misses 0
   eco_vt check: 577 swaps stand; logic cells by flavour: R 64065, L 34753, SL 7712

How the run was made
--------------------

The stages up to ``route.odb`` were those of run 24 (clean checkout of 09c07e4), whose flow files for those stages
0998d4f leaves unchanged: run 24's build up to the route was copied to a new build folder, the checkout's files
were dated before it, and ``make signoff NUM_CORES=8 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` from 0998d4f's
files rebuilt the stages from the extraction on: extraction 3 min, the ECO's four steps 13 min, the final
database and views 22 min, sign-off 2 h 14 min (19:24 to 21:38, 14 jobs), the project's checks 17 min.

Trial: a metal ECO for the slew misses and the router violation
-----------------------------------------------------------------

The slew misses at FF and TT stand on nets whose drivers are SL already, so no swap takes them. The global route
read them far lower than the route: on run 24's ``global_route_repair.odb`` at FF, with the global route's
estimate (a session made for this reading), ``_150331__region12/SE`` on ``net15684`` read 215.9 ps with its driver
at R (333.4 ps routed, SL) and ``net7229`` 278.8 ps (330.4 ps routed), so a larger slew margin in the global route
repair would not have been founded on these nets. ``flow/eco_metal.tcl`` (not in the make chain at this run) gives
each data net with a pin over a slew limit at FF a second driver, a buffer of the driver's master at the centroid
of the farther half of its loads, unwires the changed nets and the nets of the router's last violations, and
routes them again (incremental global route, then the detailed router on the database with its wires). On run
24's route at FF, over 310 ps it found three nets:

.. code-block:: text

   eco_metal: net11382 slew 314.3 ps, 38 loads from place11390 BUFx5_ASAP7_75t_L; 19 far loads to eco_slew_buf_1 at (55.3 115.0)
   eco_metal: net7229 slew 332.5 ps, 61 loads from place7230 BUFx10_ASAP7_75t_L; 30 far loads to eco_slew_buf_2 at (52.4 253.1)
   eco_metal: net15684 slew 335.7 ps, 57 loads from wire15703 BUFx16f_ASAP7_75t_R; 28 far loads to eco_slew_buf_3 at (158.2 27.1)
   eco_metal: 3 buffers, 7 nets without wires: net11382 eco_slew_net_120826 net7229 eco_slew_net_220827 net15684 eco_slew_net_320828 net13060

At 4 threads, beside this run's sign-off, the router spent 35 minutes on pin access and track assignment and then
worked over the whole die in its first pass ("Completing 10% with 0 violations" after 8 minutes); the session was
killed at 55 minutes with 31 GB resident, when the machine ran out of memory. Its result is not known. An ECO
route on this design costs about as much as a first pass of the router, and needs the machine to itself.

Sign-off
--------

.. code-block:: text

   PASS  lock, size, design, structure, bench, coverage, equiv, grid, mutants, rtl, gatesim (24 of 24), crossings,
         placement, macros, power, parasitics, corners, ir, goals
   FAIL  lvs          7 of 8: only "nothing fails under the pending row tsp:lvs: remove the row"
   FAIL  drc          3 of 4: only the same for tsp:drc; 85,519 markers in 16 rules that stock blocks break too,
                      not judged (108 of 540 windows)
   FAIL  slack        42 of 43: only the same for tsp:slack; setup and hold met in both modes at SS, TT and FF
   OPEN  electrical   9 of 13: slew/func/FF and slew/shift/FF 28 pins over, worst _150331__region12/SE 0.3334 ns;
                      slew at TT 4 pins over, worst 0.3209 ns
   OPEN  routing      4 of 5: rules/Metal_Spacing/M2: 1, net13060 against the keep-out's obstruction at
                      95.034, 259.245 um
   OPEN  clocks       error: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   ERROR sdc, exceptions, constrained: the same session's time-out
   SIGNOFF FAIL tsp (not signed off): 19 passed; failed: drc, lvs, slack, sdc, constrained, exceptions;
         open: routing, clocks, electrical
   figures: ... cell_area_um2=18547 wire_length_um=1.0898e+06 power_mw=155.8 period_ns=0.8889
            setup_slack_ns=0.017472 hold_slack_ns=0.003581

DRC, LVS and hold are met: their items fail only on the rows of ``signoff/pending`` that they no longer need, and
the rows are removed. The clock, SDC, exception and constraint items share one OpenSTA session a mode and corner
that reports every port; at SS in mode func it had reported 1,197 of 3,691 ports after its 60 minutes (in run 23
the item ended within its time). ``signoff/tsp.toml`` now sets ``patience = 8``, and the items were started
again on this run's database with ``signoff run --only`` in folders of their own. Sign-off's own folder of this
run was emptied afterwards by a stray ``make -n signoff``, whose recipe line holds ``$(MAKE)`` and so runs even
under ``-n``; the figures above are from the run's log.

The project's checks (``make signoff``'s second half, on this run's netlist and the views' SPEF): scan shift
passes on the 16 chains, four-state and divider sync pass on the RTL and the routed netlist, ``make figures``
passes (SL 7,712 of 106,631 cells, 7.2%; utilization 58.18%), and each check's bad input fails as it should. The
clock report (``build/figures/final/clock_report.txt``):

.. code-block:: text

   slow     core_clk  25751 sinks  299.6 / 335.6 / 377.5 ps  target 350  skew 74.1  FAIL (insertion)
            slice_clk  3029 sinks  300.7 / 327.8 / 352.2 ps  target 420  skew 29.8  PASS
            cfg_clk      71 sinks  346.2 / 348.0 / 350.4 ps  target 420  skew -2.5  PASS
   slow     crossings: core_clk -> slice_clk worst -47.5 ps, slice_clk -> core_clk 49.8 ps, none over 80   PASS
   typical  core_clk 301.3 ps max, skew 58.3; crossings within 43.5 ps                                  PASS
   fast     core_clk 260.4 ps max, skew 48.6; crossings within 46.1 ps                                  PASS

Crossing skew is met at every corner for the first time on a route (run 23: 98.7 ps at SS), with the crossing
balance of the tree stage; core_clk insertion at SS still misses.

The items again, with patience 8, by ``signoff run --only`` on this run's database in folders of their own:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 7768 s: only "nothing fails under the pending row tsp:clocks: remove the row"
   PASS  exceptions   3 of 3, constrained 19 of 19, sdc 21 of 21 (7447 s)

Clock pin slew and port skew now pass on a route (run 23: 91.2 ps at TT on 194 pins), with 4b0d3e3's clock
cells held in place, and the tsp:clocks row is removed.

Not run or not checked
----------------------

- The metal ECO to its end; the one router violation and the slew at FF and TT stand.
- Core_clk insertion at SS (377.5 ps); no change to the tree in this run.
- The layout picture: the route is run 24's and ``doc/routed_run24.png`` stands for it.
