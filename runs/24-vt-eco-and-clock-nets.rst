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

The detailed route (12 threads, jemalloc) went 56,349, 10,709, 9,298 and 377 violations over passes 0 to 3, in
41, 53, 38 and 20 min, with a peak of 40.3 GB (run 23: 60,998, 11,836, 9,825 and 363).

At this commit the router was in its pass 4; the rest of the run is recorded when it ends.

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
