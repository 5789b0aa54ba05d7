12: the gated scan outputs through the clock tree, and gaps in the reorder columns
================================================================================

Two builds from run 08's global placement, each in a folder of its own, taken through the clock tree, its repairs
and the global route, and judged there (``make judge-global-route``: slack at SS on global-route parasitics with
the built tree, and the nets whose guides are longer than twice their span plus 20 um). Neither was routed in
detail. Run 10's global route, judged the same way, is the reference.

- A: commit aec3b91 (each scan_out gated by test_mode), from stitching on (``NUM_CORES=4``).
- B: the same with ``MACRO_ROW_GAP=4.32``: the six macros of each reorder column parted by 4.32 um, so that M2 and
  M4 cross the column between them (the macros block M1 to M4, and over a column only M6 runs east to west). The
  halo keeps cells out of the gaps. From the macros on, with timing-driven global placement (``NUM_CORES=6``).

Why the gaps
------------

The worst paths since run 09 end on bank 1's write-data registers in the channel west of the east column. In run
11's routed database the net into ``u_rob.u_bank1.g_word[7].u_sram.wdata[20]`` runs 522 um for a span of 116 um,
almost all of it on M2 and M3 (its global-route guides: 378 um on M2, 315 um on M3, 43 um on M5), from x 33 to
147 um and y 2 to 184 um: round the columns, not over them. The columns are walls of 129.6 um with no gap, and
every write-data net of the middle and west columns and every read-data net of the middle and east columns has to
cross at least one of them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Build
     - Setup after the tree's repair (placement parasitics)
     - Hold buffers, hold after repair (FF)
     - WNS at global route (ps)
     - TNS at global route (ps)
     - Worst hold at global route, SS (ps)
     - Detoured signal nets, of them touching the banks
     - Longest detour
   * - run 10 (run 08's tree)
     - -40.2 ps, 114 endpoints
     - 11,313, met
     - -949.4
     - -14,718
     - -24.3
     - 1,966, 216
     - 760 um for 116 um
   * - A, gated scan outputs
     - -34.4 ps, 67 endpoints
     - 12,651, **-61.0 ps left** (the repair gave up, ``RSZ-0064``)
     - -675.3
     - -7,600
     - -42.8
     - 1,954, 212
     - 629 um for 125 um
   * - B, A with column gaps
     - -5.5 ps, 47 endpoints
     - 10,011, met
     - -162.3
     - -16,085
     - -96.4
     - 1,811, 204
     - 289 um for 79 um

No layer overflows in any of the three (B: 33.06% of all capacity in demand, run 10 32.75%).

Failing endpoints at global route, by unit (setup, SS; ``report_checks -group_path_count 5000 -endpoint_path_count 1 -slack_max 0`` on the same parasitics, run by hand, not a make target):

.. code-block:: text

   build A:  eng_row_data 137 (-2,275 ps), delivery 23 (-1,826), bank 1 22 (-1,456), slice queues 37 (-658)
   build B:  bank 1 260 (-8,993 ps), eng_row_data 159 (-2,776), delivery 49 (-1,528), bank 0 38 (-837)

Build B's placed database (``placed.png`` of the place stage, scaled to 500 pixels), the columns parted:

.. image:: ../doc/column_gaps_placed.png

Build B at global route (``flow/judge_global_route.tcl`` and ``scripts/detours.py``, as ``make
judge-global-route`` runs them; the script printed its last count as 'touching bank registers' before that label
was renamed 'touching the reorder banks', with the same count):

.. code-block:: text

   worst slack max -162.27
   tns max -16084.88
   worst slack min -96.35
   u_rob.u_bank0.g_word[6].u_sram.wdata[31]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1387.78 1550.05 -162.27 (VIOLATED)
   u_rob.u_bank0.g_word[6].u_sram.wdata[27]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1391.83 1526.55 -134.71 (VIOLATED)
   u_rob.u_bank1.g_word[4].u_sram.wdata[35]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1454.55 1573.22 -118.67 (VIOLATED)
   guide length 1734135 um, detoured signal nets 1811, clock 819, touching bank registers 204
     289 um guides for 79 um span: net6992
     262 um guides for 75 um span: net6977

What it decided
---------------

- A: the scan output gates change nothing that matters for timing, but the hold repair after the tree did not
  converge on this placement (the worst hold check, -97.5 ps before repair, is a scan input in the gathers). Run 08's
  tree met hold with 11,313 buffers; the repair is not robust to small changes of placement.
- B: the gaps remove the far detours (the longest falls from 629 to 289 um), the worst setup at global route from
  -675.3 to -162.3 ps, the setup left after the tree's repair from -34.4 to -5.5 ps, and 2,640 hold buffers, with
  hold met. But 260 of bank 1's registers now miss by 35 ps on average, where 22 missed before, so TNS doubles.
  Two of them read in full (``wdata[21]`` of word 3, -118.4 ps; ``wdata[34]`` of word 2, -117.9 ps; the same
  parasitics, by hand): both start at a gather's ``line_slot`` register whose clock arrives at 718 and 770 ps, behind
  a leaf buffer of 108 and 164 ps on a long leaf net, while the bank register's clock arrives at 566 ps; the 150 to
  200 ps of skew against the path, and a select line that a BUFx2 drives into 27 fF, make the miss. So these misses
  come mainly from the gated gathers' clock subtrees, not from the routes through the gaps. In build A the same two
  endpoints miss by 24.3 and 88.9 ps, launched at 691 and 621 ps against 541 and 555 ps at capture: the skew
  against these paths is there in A too, 50 ps or so smaller. The gap stays a setting (``MACRO_ROW_GAP``,
  default 0, so the committed floorplan is unchanged) until the bank 1 paths are understood and a detailed route
  has judged it.
