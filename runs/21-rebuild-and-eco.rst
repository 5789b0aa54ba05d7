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

Sign-off on the route without the ECO
-------------------------------------

``make signoff FINAL_SOURCE=route SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` (final database, views, then
``signoff run``: 70 minutes, the routing check 4,179 s):

.. code-block:: text

   SIGNOFF OPEN tsp (not signed off): 24 passed; open: routing, slack, clocks, electrical
   routing     rules/Metal_Spacing/M4: 14 (the macro abutments above)
   slack       setup/func/SS -120.9 ps, read_ptr[0] to u_rob.u_slots.written[69]; 192 of 60,789 endpoints
               hold/func SS -21.4, TT -19.5, FF -20.2 ps (757 endpoints), worst scan_in[9] to a scan input
               hold/shift SS -17.8, TT -15.0, FF -19.9 ps
   clocks      slew/TT 74.7 ps (at most 60), u_probe.probe_entry[7][43]; 1,905 of 28,831 pins over
   electrical  slew/func/SS 196 pins over 320 ps (88 TT, 95 FF), worst _150338__region48/SE 563.9 ps;
               port_buffers: the 16 scan_out ports

Passed: lock, size, design, structure, bench (16 of 16), placement, coverage, crossings, equiv (6 of 6), grid,
lvs (7 of 7), macros, parasitics, corners, rtl, gatesim (24 of 24), power (154.7 mW), mutants, drc (3 of 3), ir,
exceptions, constrained, sdc, goals. The figures went to ``runs/signoff.csv``.

The project's checks in the same ``make signoff``: scan shift (16 chains), four-state and divider sync pass on the
routed netlist and fail on their bad inputs; figures pass (SLVT 6.7%, utilization 57.31%) and fail on theirs;
``clock-report-faults`` fails as it should. The clock report, now on the views' extracted SPEF:

.. code-block:: text

   corner   core_clk insertion max (mean)   core skew   slice_clk max   cfg_clk max   worst crossing skew
   SS       376.8 (341.4)  FAIL against 350   72.9        352.4           350.4         77.4 (slice to core, hold)
   TT       299.3 (271.3)                     58.5        275.6           264.6         55.5
   FF       259.6 (234.5)                     50.4        238.6           218.0         53.7

Every skew target is met at every corner on extracted parasitics; core_clk insertion at SS is the one miss.
