21: the design built again from the committed files, and the first ECO on its route
=====================================================================================

The working folder of runs 18 to 20 was not kept on this machine, so the design was built again from a clean
folder: ``make route NUM_CORES=4`` at de7302f (RTL of b9e9c0a; stages before the router as in run 18, router
pinned at 8 threads), then ``make eco`` with the ECO of the commits that recorded this run, in a folder of its own.
The ECO's detailed route ran out of memory twice (below), so the sign-off was run on the route without the ECO:
``make signoff FINAL_SOURCE=route SIGNOFF_CORES=10 SIGNOFF_ARGS=--record``.

Synthesis to global route
-------------------------

Synthesis to detailed placement took 14 minutes, the clock tree with its repairs 24 minutes, the global route
2 minutes. The result is close to run 18's but not the same (run 18 ran the stages of f6ef074, whose clock-gate
script was later rewritten as one procedure with no change of what it does):

.. code-block:: text

                          run 18          run 21
   hold buffers (tree)    2,735           2,718
   global route wire      1,275,808 um    1,276,055 um, no overflow

Detailed route
--------------

Pin access 6 minutes, then (violations after each pass, time, as the router's log gave them):

.. code-block:: text

   pass 0   42,974   27 m 13 s   peak 40.2 GB
   pass 1    7,741   36 m 30 s
   pass 2    6,113   29 m 23 s
   pass 3      264   14 m 59 s
   pass 4       16    2 m 02 s   peak 42.3 GB
   pass 5       14   14 m 32 s   peak 45.3 GB
   passes 6 to 9 14  about 5 minutes in all

2 h 18 min from start to the routed database, 1,067,032 um of wire and 1,370,208 vias; antennas 0 violations;
572,237 filler cells. The 14 markers left are all M4 metal spacing, seven in each reorder column, one at each
of the seven places where two macros of a column abut (the eighth pair is parted by the column gap):

.. code-block:: text

   Metal Spacing  inst u_rob.u_bank0.g_word[6].u_sram.u_macro  net u_rob.u_bank0.g_word[7].u_sram.rdata[0]
                  (51.2560, 185.7600) - (51.2800, 185.8080) on M4
   Metal Spacing  inst u_rob.u_bank1.g_word[6].u_sram.u_macro  net u_rob.u_bank1.g_word[7].u_sram.rdata[0]
                  (68.6880, 185.7600) - (68.7120, 185.8080) on M4
   ... the same at y = 30.24, 51.84, 73.44, 95.04, 142.56 and 164.16 in both columns

Cause: the macro's ``rd_out[0]`` pin lies 48 nm above its bottom edge, and the macro below it obstructs M4 up to
that edge, since the columns stack the macros with no space between them (``flow/macros.tcl``); the router's
access to the pin comes closer to the obstruction than the M4 spacing allows, and no pass can move it. Run 20's
15 markers were the same kind (its record names bank 0 only). The fix is a space between stacked macros in the
floorplan, which needs every stage again and was not made in this run.

ECO
---

The ECO's steps as run (each in a session of its own; figures as its log gives them):

.. code-block:: text

   setup (SS)  before, extracted:                 setup -120.9 ps, TNS -11,262.7 ps, hold -20.6 ps, 196 slew misses
               after repair, placement estimate:  setup  -12.3 ps, TNS     -46.0 ps,               11 slew misses
               same, on the extracted parasitics: setup  -54.8 ps, TNS  -4,131.2 ps,              129 slew misses
               after hold repair (83 buffers):    hold    +5.1 ps
               194 cells new, resized or moved; 419 nets changed, 305 unwired
   clock (TT)  378 leaf drivers over 54 ps sized up (4 more in a second round); one ICGx8DC copy stays at 55.2 ps
               819 nets changed, 817 unwired

The first tries of the setup step stopped with RSZ-0074 (a net whose global route reaches one of its two pins),
once after a new global route of the whole routed design and once with the guides that the database keeps; the
setup step now repairs on the estimate from placement, which is optimistic against the extracted parasitics
(-12.3 against -54.8 ps above).
   hold (FF)   16 scan_out pins buffered; hold -24.3 -> +5.0 ps with 513 buffers
               529 cells new, resized or moved; 1,056 nets changed, 517 unwired
   route       2,294 nets without wires; a new global route of the whole design, then the detailed router
               on the design with the wires that stand

The route step's detailed router was killed by the kernel for want of memory twice: at 8 threads at 49 GB, 20%
into its first pass, and at 4 threads at 47 GB, again about 20% into its first pass, after 1,290 warnings
"marker bloat 4x width but could not find two grids to add marker cost" on nets at the east edge. A first route of
the whole design peaks at 45 GB at 8 threads, and the memory here grew with the progress of the pass rather than
with the threads, so fewer threads do not cure it. The cause is not found: the whole new global route that gives
the unwired nets their guides, the router's handling of the standing wires, or both. The ECO's repairs were made
and measured, but its database could not be routed in this run.
