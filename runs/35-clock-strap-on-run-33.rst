35: clock strap on run 33's route
=================================

Run 33's sign-off failed on one item, clock pin slew at TT: 60.737 ps against 60 on 8 of 28,982 pins, all loads of
``_150355__region2_clock``, the net of one ICGx8DC clock gate copy (``_150355__region2``, FS at 171.882 161.190 um)
that feeds 36 slice queue entry registers of channel 1. This run mends the net by hand on run 33's database, in run
30's clone of 573806c, with ``flow/eco_run33_clock.tcl`` (cfc45c3, then 5ec5016), then repeats the extraction, the
Vt-swap ECO, the views, the project's checks and the sign-off. ``flow/eco_run30.sh`` runs the edit after the
hand-drawn hold net, from the route of run 33 (``NUM_CORES=8``).

Cause
-----

When every net was routed again from the guides in run 33, this net came out as one chain. From the gate's output it
runs south to an M6 trunk at y = 158.288 um, west round the queue entries to x = 167 um, north to y = 168 um and back
east to the cluster of registers at x = 173 to 176 um, y = 164 to 168 um, about 40 um of wire with M2 and M3 pieces
and many vias on the way. The gate's own output reads 30.7 ps at TT; the pins at the far end of the chain read 60.2 to
60.7 ps. The driver is the largest clock gate in the library and already SLVT, and the sinks' clock pins differ by 3%
between flavours, so neither swap reaches the limit.

Edit
----

An M5 strap on the free track x = 174.108 um joins the trunk (VIA56 on the net's M6 at y = 158.288 um) to the net's M4
at y = 164.796 um (VIA45), 6.5 um in all, so the north cluster hangs close to the trunk. On its own the strap closes a
loop, and the delay calculator then read the south pins at 63.9 ps, worse than before. The chain is therefore also cut
at its M6 piece at y = 160.784 um (x = 168.492 to 169.692 um) with its two VIA56, which leaves a tree of two branches:
the west registers on the trunk as before, the north ones through the strap. The M5 stub under the cut's east VIA56 and its
6 nm patch go as well (5ec5016), since without the via they stand alone. The script rewrites the net's wire piece by
piece, checks that it reads back as drawn, and stops if an anchor or a piece to cut is missing.

The track and its neighbours at x = 174.060 and 174.156 um were read free on M5 from y = 157.9 to 165.2 um in run 33's
DEF. The router's own check (``check_drc``) over x = 165 to 178 um, y = 152 to 170 um gives the same 16 markers on run
33's database and on the edited one, none of them on this net (sign-off's routing item, which reads the whole die,
finds none of the 16). With the stub and patch left in place the same check gives ten more, on this net.

.. list-table::
   :header-rows: 1

   * - Pins of ``_150355__region2_clock`` at TT, flow extraction of run 33's final database
     - Run 33
     - Strap only (loop)
     - Strap and cut
   * - worst
     - 60.737 ps (``entry[0][145]``)
     - 63.938 ps (``entry[0][117]``)
     - 42.6 ps (``entry[0][109]``)
   * - gate output
     - 30.7 ps
     - 31.9 ps
     - 32.1 ps

The flow's extraction of run 33's final database gave 60.737 ps on the same pin as sign-off's, so the two agree on
this net. After 5ec5016 and the Vt-swap ECO the final database reads 42.6 ps at most on this net, on the
views' typical SPEF.

Vt-swap ECO after the edit
--------------------------

.. code-block:: text

   eco_vt setup at slow, after the slew swaps: setup WNS 10.2 ps, TNS 0.0 ps, hold WNS 8.1 ps, TNS 0.0 ps, slew misses 0
   eco_vt hold_fast at fast, after: setup WNS 174.6 ps, TNS 0.0 ps, hold WNS 3.2 ps, TNS 0.0 ps, slew misses 0
   eco_vt hold_typical at typical, after: setup WNS 122.5 ps, TNS 0.0 ps, hold WNS 2.2 ps, TNS 0.0 ps, slew misses 0
   eco_vt check: 1346 swaps stand; logic cells by flavour: R 64161, L 35640, SL 8274

Project's checks
----------------

Scan shift passes through the 16 chains on the routed netlist, four-state and divider sync pass, and each check's bad
input fails. The clock report passes at every corner: core_clk insertion 338.3 / 272.7 / 241.2 ps at SS / TT / FF
(skew -71.8 / -55.9 / -47.9 ps), slice_clk 336.4 ps at SS (skew 65.8), cfg_clk 322.3, crossing skew within 50.2 ps.
The figures give 7.6% SLVT (8,274 of 108,176 cells) and the starting utilization of 54.18%.

Sign-off
--------

Two sign-offs were run, each ``signoff run signoff/tsp.toml --record`` in the clone with the clock row taken out of
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Edit
     - Sign-off
     - Result
   * - cfc45c3 (stub and patch left)
     - ``-j 9``, 03:23 to 04:48
     - SIGNOFF FAIL, 26 items pass, clocks among them; routing fails on five M5 rules at 169.69 160.76 um
   * - 5ec5016
     - ``-j 11``, 05:09 to 06:32
     - **SIGNOFF PASS**, 27 items pass

.. code-block:: text

   FAIL  routing      4 of 9 items passed, 4894 s
           fail rules/Min_Area/M5: 1 in .../routing/violations.txt: _150355__region2_clock at 169.692 160.754 um
   ...
   PASS  clocks       16 of 16 items passed, 3818 s
   PASS  routing      5 of 5 items passed, 4425 s
   SIGNOFF PASS tsp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

A third run on the same folder with the release bars, ``signoff run signoff/tsp.toml --release -j 11`` (06:43 to
07:57), ended SIGNOFF PASS with 28 items, the recorded figures compared with ``runs/signoff.csv`` among them.

The second sign-off reads clock pin slew at TT at 59.452 ps at most (``u_probe.line_data[3][258]``, another net), 0 of
28,982 pins over. Setup is +10.1 ps and hold +3.2 ps in both modes at SS, TT and FF, power 155.5 mW, and the bench's
figures are run 33's (workload 914, pitch 256 947, pitch 65 949, all-dirty 250). ``runs/signoff.csv`` holds its
figures. The lock item reads N/A in the clone, which has no copy of the locked limits beside it.

Not checked
-----------

The edit was judged on the flow's extraction and the router's check over a window before the sign-off. The layout is
run 30's route with two ECO scripts, not what ``make views`` builds from an empty folder.
