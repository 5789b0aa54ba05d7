33: metal ECO on run 30's route
===============================

Run 30's sign-off failed on three small items and listed a fourth: hold at FF on one scan input's path, one V1.S.2
marker, data slew at FF on one wire-bound net, and one router violation at the keep-out's west edge. This run mends all
four on run 30's own database, in its clone of 573806c, with ``flow/eco_run30.sh`` (``flow/eco_metal.tcl`` from 0fc95e8),
and then runs the Vt-swap ECO, the final database, the views and the sign-off.

Causes and edits
----------------

.. list-table::
   :header-rows: 1

   * - Item in run 30
     - Cause
     - Edit
   * - hold, -7.6 ps at FF, ``scan_in[11]`` to ``u_rob.g_channel[3].u_gather.first_data[60]$_DFFE_PP_/SI``
     - the port's input buffer drives 16.4 fF of wire to a late leaf register; no cell of the path is left to slow
     - an HB4xp67 (R) ahead of the SI pin, for the one endpoint under 1 ps at FF on the route's extraction (-6.1 ps)
   * - data slew at FF, 330.6 ps on 6 loads of ``net9722``
     - a wire-bound net of 28 loads whose BUFx10 driver is SL after the swaps
     - a second driver of the same master for the farther half of the loads, for each net over 300 ps at FF
       (``net9722``, 332.2 ps; ``net9975``, 309.7 ps)
   * - V1.S.2 at (173.83, 161.09)
     - the router's access via on an ICGx8DC's CLK pin (M1) stood 20.6 nm corner to corner from the cell's own V1,
       a rule that the router does not check
     - ``clknet_leaf_189_core_clk_g`` routed again with the via's place guarded on V1 while the router runs
   * - Metal Spacing on M2 at x = 95.04 um (``scan_enable_trunk_5``)
     - a VIA23 turn on the last M3 track before the keep-out
     - a guard 0.1 um wide on M2 against the edge while the router runs

Routing
-------

The first tries kept every other wire and unwired only the nets that the edits touched. The router then goes over the
whole die in its first pass anyway, and each try stopped on DRT-1231 at a pin that no edit had touched:

.. list-table::
   :header-rows: 1

   * - Try
     - Stopped
     - Pin without an access point
   * - 1 (8 threads)
     - 70% into pass 0, after 15 minutes
     - ``u_rob.g_channel[0].u_gather.line_data[1549]$_DFFE_PP_/SE`` (``scan_enable_leaf_906``)
   * - 2, that net unwired too
     - 90% into pass 0
     - ``u_rob.g_channel[0].u_gather.line_data[1541]$_DFFE_PP_/SE`` (``scan_enable_leaf_750``)
   * - 3, every SE net of SDFHx1 cells at x = 167.346 um unwired too
     - in pass 2, 55 minutes in (685 violations after pass 1)
     - ``u_rob.u_delivery.check_data[139]$_DFF_P_/D``
   * - 4, 12 threads
     - before any edit: signal 11 in the timing search
     -

The fifth try unwired every signal and clock net (110,789) after the edits and routed them again from the global
route's guides, with both guards in place, 12 threads, up to 10 passes, timing in one thread. It converged as run 30's
own route did:

.. code-block:: text

   detailed route   22:05 to 23:24 (12 threads, 42.3 GB at most in the log)
                    violations after passes 0 to 5: 62,483 / 13,145 / 10,412 / 493 / 14 / 0
                    1,101,505 um of wire, 1,479,197 vias (run 30: 1,101,336 um, 1,478,191 vias, 1 violation)

The session then printed signal 11 and hung in its exit with the database written, as run 28's route did, and was
killed by hand after 12 minutes; ``flow/eco_metal.tcl`` now ends its own session once the database is marked written
(0fc95e8).

ECO on the new extraction
-------------------------

.. code-block:: text

   eco_vt setup at slow, before: setup WNS -41.4 ps, TNS -2209.9 ps, hold WNS 7.5 ps, slew misses 78
   eco_vt setup at slow, after the setup swaps: setup WNS 10.2 ps, TNS 0.0 ps
   eco_vt hold_fast at fast, before: hold WNS -3.8 ps
   eco_vt hold_fast at fast, after: hold WNS 3.2 ps, slew misses 0
   eco_vt hold_typical: hold 2.2 ps at u_rob.u_bank0.g_word[0].u_sram.wdata[39]$_DFFE_PP_/SI, no cell of the path left to slow
   eco_vt check at slow, after the swaps: setup WNS 10.2 ps, hold WNS 8.1 ps, slew misses 0
   eco_vt check: 1351 swaps stand; logic cells by flavour: R 64159, L 35637, SL 8279

``scan_in[11]``'s endpoint is no longer among the paths under 3 ps at FF.

First sign-off: one net left open
---------------------------------

``signoff run signoff/tsp.toml -j 11 --record`` on these views (23:53, with run 30's four rows gone from
``signoff/pending``) passed drc (the V1.S.2 marker is gone), electrical (no slew miss) and slack (42 of 42, hold met in
both modes at every corner), with bench, design, placement, coverage, crossings, equiv, rtl, gatesim, mutants, power,
grid, corners and macros. It failed two items on one net:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
         fail opens: 1 of 111053 nets open: eco_hold_net_123823 (eco_hold_buf_123844/Y on M1 at 136.739 14.886 um
         does not reach u_rob.g_channel[3].u_gather.first_data[60]$_DFFE_PP_/SI)
   FAIL  parasitics   0 of 3 items passed
         fail SS: 1 of 110806 loaded nets have no or partial parasitics (unrouted or open?): eco_hold_net_123823

The router had left the hold cell's output net, whose two pins sit in neighbouring rows 0.5 um apart, with no wire at
all, and its report and log named neither the net nor a violation. The run was stopped at 00:48, before routing, ir,
clocks and the project's items had reported, to sign off the mended database instead.

Hand route
----------

``flow/eco_run30_wire.tcl`` draws the net on tracks that the route left free around it (read from the final DEF): a
VIA12 on the hold cell's Y bar at (136.755, 15.003), M2 west to the M3 track at x = 136.413, M3 down across the row's
rail, and a VIA23 onto the SI pin's own M2 at y = 14.697. Every other V2 in the window stands at least 30 nm from both
new cuts (V2.S.3), and the M2 and M3 segments run at the track pitch beside their neighbours. ``flow/eco_run30.sh`` then
extracts again and repeats the Vt-swap ECO, the final database and the views, in a copy of the build folder (00:25 to
00:45, 4 threads). The Vt-swap ECO's figures did not move.

Sign-off
--------

``signoff run signoff/tsp.toml -j 11 --record`` on the mended views, 00:48 to 02:07, with the project's checks run
beside it:

.. code-block:: text

   PASS  lvs          7 of 7        PASS  slack        42 of 42
   PASS  drc          3 of 3        PASS  electrical   13 of 13
   PASS  parasitics   3 of 3        PASS  routing      5 of 5
   PASS  gatesim      24 of 24      PASS  power        4 of 4 (155.5 mW)
   PASS  ir           2 of 2        PASS  sdc, exceptions, constrained, goals
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 60.737 ps (at most 60), g_channel[1].u_queue.entry[0][145]$_DFFE_PP_/CLK; 8 of 28982 pins over
         fail slew/shift/TT: the same
   SIGNOFF FAIL tsp (not signed off): 26 passed; failed: clocks

Setup is +10.2 ps and hold +3.2 ps (``runs/signoff.csv``). The eight pins are loads of ``_150355__region2_clock``, the
output of the clock gate copy whose CLK access via was guarded for the V1.S.2 marker. With every net routed again, this
net's new route reads 0.74 ps over the limit at TT; run 30's route of it passed. It needs a driver or wire change on that
net and another sign-off, and ``signoff/pending`` lists it. The project's checks pass on this database: scan shift
through 16 chains, four-state and divider sync on the routed netlist, the clock report at every corner (core_clk
insertion 338.3 ps at SS, skew -71.8 ps; slice_clk 336.4; cfg_clk 322.3; crossing skew within 50.2 ps), SLVT 7.7%
(8,279 of 108,176 cells) and the starting utilization of 54.18%; each check's bad input fails.
