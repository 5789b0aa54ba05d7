24: the Vt-swap ECO in make signoff, clock cells held during the global route repair, slice trunk repeaters
==========================================================================================================

Run 23 signed off three open items: setup -31.4 ps at SS on 41 endpoints, clock pin slew 91.2 ps at TT on 194
pins, and data slew over 320 ps on 13 pins at SS. Three changes answer them, each tried on run 23's databases
before it was committed:

- e74d53a: a metal-neutral ECO on the routed database (``flow/eco_vt.tcl``, ``make eco-vt``), from which
  ``make signoff`` now builds the final database (``FINAL_SOURCE ?= eco_vt`` in ``flow/views.mk``);
- 8ccf1af: repeaters on the long slice_clk trunk nets (``flow/cts.tcl``, ``TRUNK_REPEATER_SPAN`` in
  ``flow/config.mk``);
- 4b0d3e3: the clock network's cells held in place while each global route repair legalizes its cells
  (``flow/global_route_repair.tcl``).

Trials on run 23's databases
----------------------------

**Clock pin slew.** Run 23's clock pins over 60 ps at TT all hang on functional clock gate copies whose tree and
placement were those of run 22. Comparing the two runs' global routes showed the cause: each repair session's
``detailed_placement`` turned 38,092 cells that the flow's mirroring had flipped back to their row's orientation,
their nets were routed again by the incremental global route, and since the global router gives the clock layers
only to clock nets that reach no register clock pin, the leaf nets of the clock gate copies went from M4 and M5 to
M2 and M3 (79% of their wire against 9% in run 22). The worst copy's leaf wire went from 267 to 1,872 ohm and its
clock pin slew from 43.5 to 91.2 ps. With the 31,615 cells on the 2,766 clock nets (the nets of register clock
pins and the nets marked CLOCK) set FIRM during each session's legalization when the session did not change them,
and PLACED again after its incremental route, the setup session on run 23's global route legalized its cells,
took setup at SS from -68.6 to +10.1 ps on the global route's estimate, and changed the guides of 48 clock nets
(2,250 without the hold) and of 28,310 nets in all (38,927).

**Slice trunk slew.** Each slice gate copy sits beside the root mux at the south edge, and its BUFx16f drove one
wire of up to 282 um to the head of its region's tree; the far end read 340.4 ps of slew at SS in run 23. Trunk
nets whose farthest load lies more than 100 um from the driver now get BUFx16f repeaters spaced along the line to
the loads' centre, off the macros: on run 23's placement 14 repeaters on 9 trunks, and region 8's mean latency
before the padding went from 349.4 to 317.8 ps; the padding that follows brings every region back to its target.

**Setup and data slew after routing.** The ASAP7 R, L and SL twins of a cell differ only in their implant layers
(their LEF macros have the same size, pins and obstructions), so a swap changes no wire. ``make eco-vt`` on run
23's ``route.odb`` (4 threads, 11 min): at SS every cell on a path under 10 ps of setup slack and the driver of
every data pin over 300 ps goes to SL; at FF and then TT a swapped cell on a path under 3 ps of hold slack goes
back; at SS the figures are read again. Its extraction read the same figures as run 23's sign-off before the
swaps:

.. code-block:: text

   figure                      before (= run 23 sign-off)   after 524 swaps
   setup WNS at SS             -31.4 ps (TNS -388.3)        +10.7 ps
   hold WNS at FF              +0.9 ps                      +1.0 ps
   hold WNS at TT                                           +13.4 ps
   slew misses at SS           13                           2 (the two slice trunk nets, driven by clock buffers)
   SL share of logic cells                                  7.1% (7,654 of 108,179)

Run 24
------

``make signoff NUM_CORES=8 SIGNOFF_CORES=14 SIGNOFF_ARGS=--record`` from a clean checkout of 09c07e4 (the three
changes above and the plan's text; RTL of b9e9c0a) in a new, empty folder. A first start at 4b0d3e3 reached the
detailed route and ended with the machine's stop; nothing of it was kept. This run's machine was slower than run
23's: synthesis to the repaired global route took 1 h 33 min (run 23: 57 min) and the router's pass 0 41 min.

The tree (``build/flow/logs/cts.log``, ``crossing_balance.log``): 14 repeaters on the slice_clk trunks from 9
region gates, whose farthest loads lay 102 to 280 um from them; the crossing balance found 39 of the 3,025
slice_clk registers with core_clk partners early and added 14 delay cells in 3 rounds, leaving none early. Hold
cells after the tree: 1,104 at SS, 1,044 on core_clk paths at FF and 2,257 on divided-clock paths at FF (run 23:
1,267, 1,018 and 3,710); the divided-clock session ended at +11.2 ps, inside its margin (RSZ-0064).

The repair on the global route (``build/flow/reports/global_route_repair.txt``), with 31,617 to 31,626 clock
cells held in place at each legalization:

.. code-block:: text

   global route repair setup at slow, before: setup WNS -37.0 ps, TNS -743.1 ps, hold WNS 8.1 ps, slew misses 55
   ... after the incremental route (design): setup WNS -30.2 ps, TNS -473.6 ps, slew misses 0
   ... after the incremental route (setup): setup WNS 10.2 ps, TNS 0.0 ps, slew misses 0
   ... after the incremental route (design_again): setup WNS -10.5 ps, TNS -12.2 ps, slew misses 0
   global route repair hold_core at slow fast, before: hold WNS -87.9 ps; after the incremental route: 9.9 ps
   global route repair setup_final at slow, after the incremental route (setup_final): setup WNS 10.1 ps, TNS 0.0 ps,
     hold WNS 27.3 ps, slew misses 0

Before the repair the global route read -37.0 ps (run 23: -68.6 ps). The sessions inserted 40 buffers for slew,
25 for setup and 435 hold cells, and resized 145 cells.

The detailed route (12 threads, jemalloc) went 56,349, 10,709, 9,298, 377, 35 violations over passes 0 to 4 and
then stayed at 1 over passes 5 to 8, in 2 h 51 min with a peak of 40.3 GB (run 23: 60,998, 11,836, 9,825, 363,
32, then 10, 5, 5 and 0 after pass 8, in 1 h 32 min); 1,089,775 um of wire and 1,442,950 vias. The router's
session crashed in its destructor after ``route.odb`` was written, as in run 23, and the recipe took it. The one
violation left (``build/flow/reports/detail_route_drc.rpt``):

.. code-block:: text

   violation type: Metal Spacing
     srcs: obstruction: obstruction: obstruction: obstruction: obstruction: net:net13060
     bbox = (95.0270, 259.2360) - (95.0400, 259.2540) on Layer M2

``net13060`` runs from the input buffer ``input13068`` at the north edge (91.3, 261.1 um) to
``data[100]$_DFF_P_`` at (94.4, 193.3 um), down the west side of the north-east keep-out, whose routing
obstructions on M1 to M5 start at x = 95.04 um. An M2 line end of the net stops 13 nm short of that edge, and the
router's last four passes left it there.

The ECO on the route (``build/flow/reports/eco_vt.txt``, 23 min, partly beside another job):

.. code-block:: text

   eco_vt setup at slow, before: setup WNS -46.9 ps, TNS -789.0 ps, hold WNS 22.2 ps, slew misses 28
   eco_vt setup round 1: 175 endpoints under 10 ps, 550 cells swapped to SL
   eco_vt setup round 2: 2 endpoints under 10 ps, 6 cells swapped to SL
   eco_vt setup at slow, after the setup swaps: setup WNS 14.3 ps, TNS 0.0 ps, hold WNS 21.9 ps, slew misses 14
   eco_vt setup: 556 cells swapped for setup, 16 drivers for data slew over 300 ps
   eco_vt setup at slow, after the slew swaps: setup WNS 14.3 ps, TNS 0.0 ps, slew misses 0
   eco_vt hold_fast at fast, before: setup WNS 174.2 ps, hold WNS -5.1 ps, TNS -5.4 ps, slew misses 28
   eco_vt hold_fast round 1: 6 endpoints under 3 ps of hold, 1 swapped cells on them swapped back
   eco_vt hold_fast round 2: 6 endpoints under 3 ps of hold, 0 swapped cells on them swapped back
   eco_vt hold_fast at fast, after: hold WNS -0.3 ps, TNS -0.3 ps, slew misses 28
   eco_vt hold_typical at typical, before: setup WNS 119.4 ps, hold WNS 9.5 ps, slew misses 4; 0 swapped back
   eco_vt check at slow, after the swaps: setup WNS 14.3 ps, TNS 0.0 ps, hold WNS 21.9 ps, slew misses 0
   eco_vt check: 571 swaps stand; logic cells by flavour: R 64059, L 34759, SL 7712

The hold miss at FF is the route's own: ``route.odb`` and ``eco_vt.odb`` read the same -0.3 ps at FF on the same
extracted parasitics (a session of one corner with ``flow/tsp_flow.sdc``, made for this reading). Its path is a
scan shift path inside core_clk, ``u_probe.probe_entry[4][47]`` QN straight to ``u_probe.in_use[116]`` SI, with
the launch clock at 213.5 ps and the capture clock at 251.8 ps; no swapped cell lies on it. The ECO swaps data
cells only, so it has nothing to slow there.

The slew misses at FF (28, against the Liberty limits) stand on two buffered nets whose drivers are already SL,
read in the same kind of session on ``eco_vt_setup.odb``: the scan enable of the clock gate copies
(``net15684``, 57 loads, from the repeater ``wire15703``, BUFx16f; 333.4 ps at ``_150331__region12/SE``, 317.4
ps at SS) and ``net7229`` (61 loads, from ``place7230``, BUFx10; 330.4 ps). Both read under 320 ps at SS, where
the global route repair and the ECO judge slew, and over it at FF; a swap can't take them, a buffer can.

Core clock insertion: the latest sinks
--------------------------------------

Run 23 missed core_clk insertion at SS (370.1 ps against 350). On run 24's ``cts_repair.odb`` at SS, with
parasitics estimated from placement and without derate (the clock report's basis; a latency dump made for this
reading, not committed), the 25,731 core_clk register clock pins average 336.3 ps, 1,900 are over 350 ps and 210
over 360 ps, the latest at 368.0 ps; the 20 macro clock pins (18 reorder SRAMs and the tracker's two) are all
later, 366.2 to 382.9 ps, and the tracker's write clock is the maximum. Two clock paths traced stage by stage:

.. code-block:: text

   u_rob.u_bank0.g_word[5].u_sram.u_macro/clk                  arrival at the stage's output, ps
     root mux AO22x2 (89.3, 2.7)                                43.2
     clkbuf_root_mux BUFx16f (89.2, 3.5)                        69.2
     two balance BUFx4 of the free core registers (66.2, 125)  150.5, 175.8
     clkbuf_regs_0 BUFx16f, clkbuf_0 BUFx16f (65.3, 119 to 125) 193.6, 213.8
     levels 1 to 3, BUFx12f                                     235.5, 260.1, 290.1
     clkbuf_5_4 BUFx12f (30.3, 111.2)                           319.8
     clkbuf_macro_8 BUFx8 (53.4, 163.3), one 25 fF pin          379.7
   u_rob.u_delivery.check_data[346]/CLK
     ... as above to level 3                                    286.4
     clkbuf_5_28 BUFx12f (92.2, 151.7)                          309.7
     clkbuf_leaf_34 BUFx8 (21.9, 139.6), 12 registers           364.7

Each macro's own buffer hangs on the net above the leaf that the tree stage chose, but it is placed at the macro's
pin, up to 75 um from that net's driver, and drives 25 fF (50 fF for the tracker), so the macros come 30 to 47 ps
after the register mean. The late registers sit on leaf buffers 70 um and more from their parents. The wire from
the south-edge root to the balance buffers at the die's middle (125 um) costs about 80 ps before the first tree
level. Not tried yet: the macro buffers one level higher or one size larger, so that they land on the register
mean, and the tree builder's leaf buffers kept near their parents.

Sign-off (not ended at this record)
-----------------------------------

The sign-off started about 15:00 and was still running the clock, IR and routing items at this record. Items
that had ended:

.. code-block:: text

   PASS  bench, coverage, equiv, mutants, rtl, gatesim, placement, grid, macros, power, crossings, parasitics,
         corners, size, structure, design, lock
   OPEN  slack        40 of 42: hold/func/FF and hold/shift/FF -0.000318 ns, u_probe.probe_entry[4][47]$_DFFE_PP_/QN
                      to u_probe.in_use[116]$_SDFFE_PN0P_/SI; 1 of 60810 endpoints
   OPEN  electrical   9 of 13: slew/func/FF 28 pins over, worst _150331__region12/SE 0.3334 ns; slew/func/TT 4 pins
                      over, worst 0.3209 ns; the same in mode shift
   FAIL  lvs          6 of 7: gds/wires: 22 wires, vias or pins of the database are missing from the GDS
   FAIL  drc          2 of 9: gds/wires as above; V1.M2.EN.2 28215, M3.S.6 2833, M2.S.6 555, V1.S.3 53,
                      M2.S.2 4, M4.S.2 4 markers

Setup at SS now passes. DRC and LVS, clean in run 23, fail; whether their markers sit on the wires missing from
the GDS, on the one router violation or elsewhere on the route was not read. The clock item, the project's clock
report and the other own checks of this run had not ended.

Not run or not checked
----------------------

- The end of the sign-off and the project's checks on this run.
- The cause of the GDS's missing wires and the DRC markers, read afterwards on this run's databases and given in
  the record of run 25: the ECO extracted parasitics in the session that wrote its database, and extraction had
  reordered the routed wires and dropped the router's patch shapes.
- A repair of the one router violation, of the hold path at FF, and of the slew at FF.
