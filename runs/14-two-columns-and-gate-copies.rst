14: two facing columns of nine, clock gates split by region, SLVT tree, hold buffers of the platform
===================================================================================================

A trial of the new floorplan and clock tree on the frozen netlist of 25e14d3 (run 12's synthesized and
scan-inserted database), from the macro stage to the global route, in a folder of its own with
``NUM_CORES=4``. It was judged at global route (``make judge-global-route``) and by the clock report on
global-route parasitics (``make clock-report`` with that database). The flow is the one committed with this
record, except that the buffers below the functional gates were still in place (the step that removes them
came from this run's paths) and ``CLOCK_GATE_SINKS`` was 64.

Floorplan
---------

The 18 reorder macros stand as two columns of nine facing one register channel of 17.41 um, bank 0 mirrored
(MY) at x 42.34 um with its pins east and bank 1 at x 76.46 um with its pins west, word w of both banks at one
height and the check word in the middle row, each column parted once by 4.32 um above the check word. The
row pins sit on the west edge beside the macro row of their word, and ``core_clk`` and ``scan_clk`` on the
south edge at x 95.2 to 99.2 um, just east of bank 1. Placement with ideal clocks: WNS -3.5 ps, one endpoint.

Clock tree
----------

``flow/clock_gates.tcl`` split 200 of the 488 functional clock gates into 1,165 copies (each at most 64
registers within 40 um), and the tree is SLVT. The first try of the stage put the root mux 126 um from the
pin:

.. code-block:: text

        1   22.6  181.3   97.9   97.9 ^ core_clk (in)
        1    2.5   48.3   74.0  171.9 ^ u_clock_reset.u_root_mux.u_mux/Y (AO22x2_ASAP7_75t_R)

Global placement holds the mux and both divider gates beside the pin, but the tree builder moves them to the
middle of their sinks (mux at 95.3, 129.1 um after the tree, 93.4, 2.7 um before it). The stage now puts
them back where global placement held them. A copied gate's enable reaches every copy, and the first try
had an inverter driving 35 copies over 104.8 fF (508 ps, 1,164 ps of slew, -602.9 ps on the gate's enable
check), so the enable nets are repaired (``repair_design``) before the tree is built. After both fixes, a
path into bank 1's write data at SS on placement parasitics:

.. code-block:: text

        1    1.3   15.5    5.0    5.0 ^ core_clk (in)
        1    2.5   39.9   40.8   45.8 ^ u_clock_reset.u_root_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
        4   32.7   20.9   27.7   73.5 ^ clkbuf_root_mux15540/Y (BUFx16f_ASAP7_75t_SL)
        2   16.7   24.9   71.7  145.2 ^ clkbuf_0_core_clk_g/Y (BUFx16f_ASAP7_75t_SL)
        ...
        4    9.7   22.4   43.7  306.1 ^ clkbuf_leaf_355_core_clk_g/Y (BUFx8_ASAP7_75t_SL)
        1    2.6   17.9   20.7  326.8 ^ _151314__region16/GCLK (ICGx2_ASAP7_75t_SL)
        2    6.5   11.7   20.5  347.3 ^ clkbuf_0__151314__region16_clock/Y (BUFx16f_ASAP7_75t_SL)
        6    7.9   12.5   19.9  367.2 ^ clkbuf_1_0__f__151314__region16_clock/Y (BUFx16f_ASAP7_75t_SL)

The port and mux now take 46 ps against 172 ps. The last two levels are the tree builder's, two BUFx16f
below a gate copy that clocks ten registers; the committed stage removes every buffer below a functional gate
and sizes the gate for its registers (ICGx2, x3 or x5 for up to 16, 32 or 48), which took the gated groups'
mean latency at SS from 368.6 to 351.3 ps on the same placement.

Hold buffers
------------

The platform bars HB1xp67 to HB4xp67 with every cell of fractional drive. On run 12's build A (``cts_setup.odb``,
the old floorplan) the hold repair at FF with HB4xp67 (RVT) allowed inserted 6,810 buffers and met hold
(+5.0 ps), where the same repair without them gave up at -61.0 ps after 12,651 (run 12). In this run it
found 2,293 endpoints and inserted 2,511 HB4xp67, all met:

.. code-block:: text

   hold buffers 2511
     cell    HB4xp67_ASAP7_75t_R              2511
     region  east                             1281
     region  bank 0 and register channel       479
     region  north band                        467
     region  west strip                        283
     region  bank 1                              1
   pins fed by hold buffer chains
     pin     logic ahead of a register        1618
     pin     scan input                        806
     pin     SRAM input                        154
     pin     register data                      40

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 or 12 (three columns of six)
     - Run 14
   * - Setup after the tree's repair, SS, placement parasitics
     - -34.4 ps (run 12 A)
     - -53.6 ps, 28 endpoints (event counters, from the slice reset synchronizer)
   * - Hold buffers after the tree
     - 12,651, -61.0 ps left (run 12 A); 11,313 (run 08)
     - 2,511, met
   * - Global route overflow, wire length
     - none, 1,169,378 um routed (run 11)
     - none, 1,332,000 um
   * - WNS / TNS at global route, SS
     - -675.3 / -7,600 ps (run 12 A); -949.4 / -14,718 (run 10)
     - -85.7 / -16,666.5 ps
   * - Worst hold at global route, SS
     - -42.8 ps (run 12 A)
     - -11.1 ps
   * - Detoured signal nets, of them touching the banks, longest
     - 1,966, 216, 760 um (run 10)
     - 2,102, 268, 295 um for a 121 um span
   * - core_clk insertion at SS / TT / FF
     - 667.5 / 498.2 / 405.3 ps (run 11, routed)
     - 394.5 / 312.3 / 270.1 ps
   * - core_clk skew at SS / TT / FF
     - 124.8 / 101.8 / 89.2 ps (run 11)
     - 83.3 / 67.1 / 58.0 ps
   * - slice_clk insertion and skew at SS
     - 649.6 ps, within 80 ps (run 11)
     - 473.1 ps, 180.8 ps
   * - Slice to core crossing skew at SS / TT / FF
     - 137.8 / 109.6 / 92.8 ps (run 11)
     - 145.8 / 128.9 / 121.7 ps

The worst setup path at global route starts at the slice reset synchronizer's second stage, whose slice_clk
arrives at 496.5 ps (a repeater on a long branch of the slice tree takes 127.7 ps) against 331 ps at the
capturing event counter. The netlist of this run still has one synchronizer flop for the whole die; the RTL
of 8d66dda gives each region its own copy.

What this decided
-----------------

The floorplan takes the reorder buffer's nets off the detours (longest 295 um against 760 um) and brings
global-route setup from -675 to -86 ps, so it is kept. Allowing HB4xp67 cuts the hold buffers by a factor of
four to five, so it is kept. The core tree meets 350 ps at TT and FF but not at SS, and its skew meets 80 ps
at TT and FF. The slice tree, a tree of its own from the slice gate at the root over the east edge and the
north band, has 180.8 ps of skew, and the crossings miss by more than in run 11. Splitting the slice gate
like the functional gates and hanging its copies on the core tree (``CLOCK_SLICE_AT_TAPS=1``) was tried on
this run's placement: the tree builder padded ahead of the copies with 1,466 delay buffers, which the stage
removes, and the slice registers then came at a mean of 411 ps against 357 ps for the gated core registers,
so everything would be padded to about 420 ps. It stays off, and the slice tree is the next cause to fix.

Not checked here: detailed routing, extracted parasitics, mode shift, and the gate-level runs.
