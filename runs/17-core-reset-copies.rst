17: the core reset copies, from synthesis to the global route
=============================================================

The RTL of b9e9c0a (core reset copies by region) through the flow of f2afb64 (slice gate split by region),
from synthesis to the global route, in a folder of its own with ``NUM_CORES=4``, judged as runs 15 and 16.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (RTL of 8d66dda)
     - Run 17 (RTL of b9e9c0a)
   * - synthesized cells
     - 94,865
     - 94,600
   * - utilization, plan's definition
     - 54.03%
     - 53.98%
   * - placement, ideal clocks, SS
     - WNS -0.3 ps
     - WNS -0.2 ps, 99,014 cells
   * - setup after the tree's repair, SS, placement parasitics
     - -19.7 ps, 7 endpoints
     - +7.2 ps (6 endpoints within the 10 ps margin)
   * - hold buffers
     - 2,100, met
     - 2,926, met
   * - global route
     - no overflow, 1,302,495 um
     - no overflow, 1,320,761 um
   * - WNS / TNS at SS on global-route parasitics
     - -110.0 / -8,396.6 ps
     - -187.4 / -18,841.8 ps
   * - worst hold at SS on global-route parasitics
     - -12.6 ps
     - -53.8 ps
   * - core_clk insertion SS / TT / FF
     - 436.0 / 352.1 / 308.4 ps
     - 407.1 / 327.1 / 285.3 ps
   * - core_clk skew SS / TT / FF
     - 89.1 / 79.0 / 75.8 ps
     - 87.8 / 70.9 / 61.9 ps
   * - slice_clk insertion and skew SS / TT / FF
     - 375.8, 72.3 / 302.2, 53.8 / 266.3, 43.5 ps
     - 374.8, 79.8 / 304.9, 59.7 / 268.2, 54.8 ps
   * - worst crossing skew SS / TT / FF
     - 90.5 (4 endpoints over 80) / 71.5 / 60.8 ps
     - 105.0 (479 hold endpoints over 80, slice to core) / 80.9 (3) / 70.7 ps

Setup after the tree's repair is met, and the reset paths have left the worst list. The worst setup at
global route is now the slot table's decode of the read pointer: a BUFx3 drives 50.9 fF to 19 loads, and the
AND2 after it takes 366.5 ps with that wire, ending at ``u_rob.u_slots.waiting[*]``. Part of the slot
table's logic sits east of bank 1 (an AND2 at x 106, y 132 um), between the gather that sets a slot's state
and the delivery and descriptor in the west strip that read and clear it, so its nets cross the columns.
The latest core sink is the tracker's write clock, against the probe unit's address registers.

.. code-block:: text

   core_clk    25751    306.9    348.3    407.1      350     87.8       80  FAIL   (SS)
   slice_clk    3029    267.1    346.7    374.8      420     79.8       80  PASS
   slow    slice_clk -> core_clk  hold  endpoints  9520  over 80 ps   479  worst skew   105.0 ps  limit 80  FAIL
   core_clk    25751    242.9    274.5    327.1      350     70.9       80  PASS   (TT)
   core_clk    25751    209.6    235.7    285.3      350     61.9       80  PASS   (FF)

Hold buffers:

.. code-block:: text

   hold buffers 2926
     region  east                             1401
     region  bank 0 and register channel       570
     region  north band                        540
     region  west strip                        413
   pins fed by hold buffer chains
     pin     logic ahead of a register        2323
     pin     scan input                        333
     pin     SRAM input                        196
     pin     register data                     189

What this decided
-----------------

The core tree now meets 350 ps and 80 ps of skew at TT and FF, and the slice tree meets its targets at every
corner. Setup at global route is worse than run 16's, on the slot table's nets across the columns, so the
run is not routed in detail. The placement of the slot table between the gather and the delivery is the next
cause to read; run 18 tries the columns 7.6 um further west, which gives the crowded east more room.

Not checked here: detailed routing, extracted parasitics, mode shift, the gate-level runs.
