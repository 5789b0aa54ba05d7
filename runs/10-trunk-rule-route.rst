10: clock trunk rule and the first detailed-route pass
=====================================================

The repaired clock-tree database of run 08 through global routing and the detailed router's first pass, twice: with the clock trunk rule of run 08 (double width and double spacing) and with the rule of commit 7cb4e08 (double spacing, the layers' own width). ``NUM_CORES=8`` throughout.

Why the trunk rule changed
--------------------------

The first run of ``make route`` here (``DETAIL_ROUTE_ITERATIONS=3``, from run 09's global route) ended its pass 0 after 1 h 45 min with 125,436 violations, over a third of them on M5:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    834      0   2638      0    642      0    227      0
   EOL                  0   1628      0    713      0    704      0    183      0     98      0     18
   Metal Spacing     1024   1146      0   5213      0   4669      0   9503      0   2643      0    299
   Recheck             19   6392      0   4787      0   2494      0   1349      0    333      0     19
   Rect Only            0   2022      0   2250      0  10484      0  29748      0   2215      0    101
   Short                0   2877    176   1752     56   1175    321   3334    129   1711     15    172
   eolKeepOut           0  10102      0   2505      0   3848      0   2073      0    670      0     67

The technology LEF gives M4 and M5 a width table of 0.024, 0.12, 0.216 ... um and M6 and M7 one of 0.032, 0.16, 0.288 ... um, all rect-only, and asks 0.072 um of spacing from any wire wider than the minimum. The rule ``clock_trunk`` of ``flow/cts.tcl`` drew its 1,380 trunk nets (26.6 mm of M5 guides, 19.3 mm of M6) at double width, 0.048 and 0.064 um, which is in neither table. The second pass had shown no 10% mark after 13 minutes and was stopped.

The rule now keeps the layers' width and doubles only the spacing. For this run the rule's widths were set to each layer's own in the run 08 clock-tree database by a short OpenROAD script (``dbTechLayerRule setWidth``), which is what ``flow/cts.tcl`` now builds: the rule is read only by the routers, so the tree, placement and repairs are unchanged. The stage was not rebuilt from the placed database in this run. The global route from it was then made again (``make route DETAIL_ROUTE_ITERATIONS=1``, 1 minute, no overflow, the same demand on every layer as run 09: the global router counts a trunk net as two tracks with either width).

Detailed route, pass 0
----------------------

.. list-table::
   :header-rows: 1

   * - Trunk rule
     - Pass 0 time
     - Peak memory
     - Violations after pass 0
     - Rect-only
     - Wire length (um)
   * - double width and spacing (run 08)
     - 1 h 44 min 51 s
     - 42.9 GB
     - 125,436
     - 46,820
     - 1,173,158
   * - double spacing (7cb4e08)
     - 1 h 52 min 6 s
     - 42.6 GB
     - 57,157
     - 0
     - 1,169,378

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    556      0   1714      0    594      0    189      0
   EOL                  0   1616      0    578      0    564      0    138      0    119      0     13
   Metal Spacing     1040   1000      0   4448      0   1510      0   2069      0   1482      0    169
   Recheck             19   6319      0   4749      0   2402      0   1310      0    338      0     16
   Short                0   2520    138   1378     45    827    266   1720    126   1274     11    106
   eolKeepOut           0   9735      0   1943      0   2649      0    837      0    588      0     42

The rest now lies on M2 and M3 (eolKeepOut and recheck on M2, spacing and recheck on M3), that is at the cells' pins. Both passes shared the machine with short analysis sessions, so their times are within a few minutes of each other and say nothing of the rule.

Detailed route, pass 1, and the lost database
---------------------------------------------

``-droute_end_iter N`` runs passes 0 to N (the router's loop stops once its pass number exceeds N), so ``DETAIL_ROUTE_ITERATIONS=1`` went on into pass 1, which rips up every net again on a shifted worker grid. It took 2 h 41 min 52 s and ended at 10,961 violations, with 1,166,300 um of wire and a peak of 45.7 GB on a machine of 47 GB (a 16 GB swap file was added to the machine during the pass; none of it was used up to 60% of the pass):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    244      0    286      0    128      0     22      0
   EOL                  0    302      0    173      0    172      0     30      0      8      0      1
   Metal Spacing      680    202      0   2112      0    407      0    235      0    142      0      9
   Recheck             12    762      0    585      0     83      0      1      0      0      0      0
   Short                0    242      8    434      3    219      1     34      1     15      1      3
   eolKeepOut           0   1890      0    568      0    765      0    138      0     39      0      3

The router then found no antenna violation and the stage placed 530,439 filler cells, but ``flow/detail_route.tcl`` had been edited in the checkout while the stage ran (the snapshot setting below), and OpenROAD reads its script as it goes: after 4 h 34 min the stage stopped on a Tcl error (``invalid command name "nv(DETAIL_ROUTE_ITERATIONS)"``) before ``write_db``, and make deleted the partial ``route.odb``. No routed database exists from this run. Since commit 6beb2a7 the clock-tree, repair and routing stages run a copy of their script made when they start.

The run's lessons for the flow
------------------------------

``flow/detail_route.tcl`` now writes a database after every pass (``drt_snapshots/drt_iterN.odb``), so that a route stopped later still leaves its last whole pass, and ``DETAIL_ROUTE_ITERATIONS`` can be set on make's command line; neither setting has yet run on a whole route. The first two passes take 4.5 hours and 46 GB at 8 threads, so the next route starts a session of its own, with nothing else on the machine.

Where the hold buffers are
--------------------------

Read on the databases of run 08, with the fast corner alone and placement parasitics. Of the 11,313 hold buffers, 1,184 stand in the 10 um channel between the west and middle SRAM columns and 1,786 in the one between the middle and east columns, 740 in the 10 um strip east of the east column, 470 west of the columns and the rest over the die; 872 drive an SRAM pin, 4,180 a register and 7,125 another buffer.

Before hold repair (``cts_setup.odb``), 6,778 endpoints stood at or below the repair's margin of +5 ps:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst hold slack at FF (ps)
   * - register D pins in the reorder buffer
     - 1,912
     - -30.8
   * - register D pins outside the units (top level)
     - 963
     - -36.8
   * - other register D pins
     - 41
     - -24.6
   * - scan inputs in the reorder buffer
     - 1,946
     - -77.5
   * - scan inputs in the slice queues
     - 643
     - -45.3
   * - scan inputs in the probe unit
     - 189
     - -53.9
   * - other scan inputs
     - 36
     - -48.5
   * - SRAM write data, reorder banks
     - 983
     - -79.4
   * - other SRAM inputs (tracker address and data, bank address)
     - 65
     - -83.8

The SRAMs ask 50 ps of hold and 50 ps of setup at every corner and take 218 ps from clock to output. At SS, on the repaired database, their inputs keep 113 to 239 ps of setup slack in the reorder banks (52.6 ps at the tracker) and the paths from their outputs 86 to 180 ps, with the macros' clocks at 616 to 654 ps against the balance target of 591 ps. Clocking the reorder banks some 60 ps earlier at SS would move slack from their inputs to their outputs and take much of their hold need away; that has not been tried.

Pictures, excerpts and a failed trial
-------------------------------------

This run left no layout picture: the routed database was lost, and a ``save_image`` of its global-route database without the libraries drew the macros and pins but no cells, so it was not kept. The newest pictures are ``doc/cts.png`` (run 08) and ``doc/global_route_congestion.png`` (run 09); the router's violation tables above are this run's excerpts. No timing was read on this run's databases.

A trial that clocked the reorder banks' SRAMs 60 ps (SS) ahead of the registers, choosing among every net of the core tree, was run from run 08's placed database in a folder of its own. Its clock-tree stage stopped with a Tcl error (``domain error: argument not in valid range``) when it came to hang the SRAM clock pins, after 8 minutes; the cause was not looked into, and the change is not in the flow.
