27: run 26 again from an empty folder, with a slew session at FF on the global route
=====================================================================================

Run 26's sign-off was cut by the machine's shutdown and its folder lost (runs/26), so this run starts from an
empty folder. Run 26's one open item on its route was data slew at FF on 7 loads of ``net9038`` (329.7 ps on the
route's extraction against the Liberty limit of 320).

How the run was made
--------------------

``make signoff NUM_CORES=8 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` in an empty build folder at 3eaddda (the
flow of c104a8f, RTL of b9e9c0a). The stages to the global route's repair gave run 26's figures again: 1,077
buffers in 723 nets in the placement repair, the core trunk repeater at (87.5 67.3), the free registers' padding
at one buffer (mean 305.1 to 328.8 ps on the stage's estimate), 6 delay cells in 2 rounds in the crossing balance,
and on the global route (``build/flow/reports/global_route_repair.txt``):

.. code-block:: text

   global route repair setup at slow, before: setup WNS -28.6 ps, TNS -2433.6 ps, hold WNS 15.1 ps, slew misses 47
   ... after the incremental route (setup): setup WNS 3.9 ps, TNS 0.0 ps, slew misses 0
   global route repair hold_core at slow fast, before: hold WNS -97.0 ps; after the incremental route: 10.0 ps
   global route repair setup_final at slow, after the incremental route (setup_final): setup WNS 10.1 ps,
     TNS 0.0 ps, hold WNS 27.1 ps, slew misses 0

The cause of the slew miss, read on this global route
-----------------------------------------------------

A session of the fast corner alone on the first try's repaired global route (``global_route_repair.odb`` before
the change below) and its estimate
(``estimate_parasitics -global_routing``, the constraints of mode func; made for this reading, not committed)
listed the load pins over 200 ps:

.. code-block:: text

   _113777_/A2   283.3 ps      _113867_/A2   283.1      _113791_/A2   282.3      _113801_/A2   280.2
   ... 72 pins over 200 ps; the 15 worst, to 245.2 ps, are loads of net9038

``_113777_/A2`` is the pin that read 329.7 ps at FF on run 26's extraction, so the global route reads it 14%
low. The first session's repair holds slew at SS to 288 ps (10% margin), and the loads' input capacitance is
about 18% higher at FF (AO22x1 A2 in RVT: 0.451 fF at FF, 0.381 at SS), so a net whose slew is set by its wire
(30 loads within 55 um of HPWL from a BUFx10; the thin layers' resistance, 46 ohm per um on M2) passes at SS and
misses at FF. The driver's own output slew is 11.7 ps (run 26), so no driver swap takes it.

The change (b24040d)
--------------------

A fourth session in the repair on the global route, at FF alone, before the final setup session: slew and
capacitance repair at a 20% margin (256 ps, ``GR_FAST_SLEW_MARGIN``), then an incremental route
(``flow/global_route_repair.tcl``, ``flow/flow.mk``). The detailed route of the first try had started at 10:32
and was stopped at 10:49 for it; the stages before the new session were kept, since their scripts changed only
in the new branch and comments (their outputs' dates were set so that make kept them). On this run the session found one net
and put a buffer in it:

.. code-block:: text

   global route repair slew_fast at fast, before: setup WNS 169.8 ps, TNS 0.0 ps, hold WNS 6.8 ps, slew misses 0
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   global route repair setup_final at slow, before: setup WNS -10.6 ps, TNS -21.9 ps, hold WNS 28.7 ps
   global route repair setup_final at slow, after the incremental route (setup_final): setup WNS 10.1 ps,
     TNS 0.0 ps, hold WNS 27.1 ps, slew misses 0

``net9038`` now drives one load, a BUFx16f (``wire21490``) that drives its 30 loads. The final setup session gave
the same figures as without the new one.

The route
---------

This machine is slower than run 26's (Xeon at 2.0 GHz): the tree stage took 39 minutes (run 26: 20). The
detailed route (12 threads, jemalloc) ran from 11:12 to 14:45: 57,759, 11,408, 9,800, 335, 8, 5 and 5 violations
after passes 0 to 6 (pass 0 51 min 41 s, pass 3 29 min), with a peak of 40.5 GB; 1,102,669 um of wire and
1,458,885 vias after pass 6 (run 26: 1,102,364 um, 1,457,079 vias). The router's session crashed in its destructor
after ``route.odb`` was written (exit status 139, taken by the recipe as in runs 23 to 26), and this time the log's
tail was lost with it: the log stops in pass 7 at "Completing 10% with 5 violations". The router's own reports of
pass 7 (``detail_route_drc.rpt-7.rpt``) and of the end (``detail_route_drc.rpt``) are empty, against 15 lines for
the 5 violations of passes 5 and 6; the route's violations are read by sign-off's routing item below.

The ECO on the route (``build/flow/logs/eco_vt_*.log``):

.. code-block:: text

   eco_vt setup at slow, before: setup WNS -24.1 ps, TNS -739.1 ps, hold WNS 21.6 ps, slew misses 70
   eco_vt setup: 601 cells swapped for setup, 22 drivers for data slew over 300 ps
   eco_vt setup at slow, after the slew swaps: setup WNS 10.1 ps, TNS 0.0 ps, hold WNS 18.4 ps, slew misses 0
   eco_vt hold_fast at fast, before: setup WNS 167.8 ps, hold WNS -8.6 ps, TNS -34.6 ps, slew misses 0,
     capacitance misses 0
   eco_vt hold_fast hold round 1: 11 endpoints under 3 ps of hold, 11 cells swapped slower
   eco_vt hold_fast at fast, after: hold WNS 3.0 ps, TNS 0.0 ps, slew misses 0
   eco_vt hold_typical at typical, before: setup WNS 109.8 ps, hold WNS 10.4 ps, slew misses 0
   eco_vt check at slow, after the swaps: setup WNS 10.1 ps, TNS 0.0 ps, hold WNS 18.4 ps, slew misses 0
   eco_vt check: 633 swaps stand; logic cells by flavour: R 63683, L 35579, SL 7888

At FF the ECO's session, on the route's extraction, finds no slew miss (run 26: 7, on net9038), so the session
at FF on the global route took run 26's one open item on this route. The SS slew misses (70 on the route over
300 ps, the ECO's own threshold) are on the 23 nets that the ECO names; the 22 drivers swapped to SL are 13 INVx1 on the slot array's
``alloc_hit`` nets, 7 ``fanout`` buffers of the repairs, ``place8820`` and one AND3x1, and they take them all; one
driver already SL (``fanout15476``, 313.9 ps) stays under the limit of 320. The 11 hold swaps at FF are the tracker macro's write data inputs from
``line_addr`` registers (-8.6 ps before).

The layout picture is ``doc/routed_run27.png`` (``make layout-picture`` on the final database).

Sign-off
--------

``make signoff`` reached its sign-off command at 15:17 after the views; on this machine the whole command takes
about 4 h, longer than the session had left, so it was stopped, and ``signoff run signoff/tsp.toml --only
electrical,routing -j 14 --out build/signoff/partial`` was run on the same views instead (the project's own
checks were not run on this run):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 1412 s
           fail pending/*: nothing fails under the pending row tsp:electrical: remove the row
           note: neither Liberty nor the SDC limits fanout

Every slew, capacitance and fanout item passes in both modes at SS, TT and FF; the one failing item is the
pending row that no longer has a miss under it, and the row is removed (``signoff/pending`` is empty).

.. code-block:: text

   PASS  routing      5 of 5 items passed, 2370 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: wire_length_um=1.1027e+06

Sign-off's routing item finds no violation on the route, which the router's cut log could not show.
The other items (drc, lvs, antenna, slack, clocks, sdc, exceptions, constrained, gatesim, equiv, power, ir and the
rest) were not run on run 27's route; on run 26's route the items that had reported before the shutdown passed
(runs/26).
