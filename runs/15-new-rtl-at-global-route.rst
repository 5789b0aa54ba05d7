15: the RTL changed after freeze, from synthesis to the global route
===================================================================

The RTL of 8d66dda (engine outputs from flops, slice reset copies by region, snoop beat 1 reserved) through
the flow of 38f3d3b, except that the slice gate stayed whole at the root with one tree of its own (the
regional copies came after this run), in a folder of its own with ``NUM_CORES=4``. It was judged at global
route (``make judge-global-route``), by the clock report on global-route parasitics and by
``scripts/hold_buffers.py``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 94,865 cells (95,060 at freeze), SLVT 7.8%
   * - floorplan
     - 54.03% by the plan's definition, core 185.76 x 260.28 um (the outline of the freeze); ``make check-floorplan`` passes, and its fault case fails as it must
   * - placement, ideal clocks, SS
     - WNS -0.3 ps (one endpoint), 99,111 cells, 17,279 um2
   * - clock tree
     - 146 of 488 functional gates split into 1,002 copies; 4,978 buffers below the gates removed; mean latency at SS on placement parasitics 352.6 ps for gated core registers, 360.5 ps for gated slice registers, the other groups padded to them; 20 SRAM clock pins traced to the root
   * - setup after the tree's repair, SS
     - -18.1 ps, 11 endpoints (``first_error``)
   * - hold at FF
     - 2,136 endpoints, 2,091 HB4xp67, met (+5.0 ps)
   * - global route
     - no overflow, 1,319,707 um
   * - judge at SS on global-route parasitics
     - WNS -186.6 ps, TNS -61,424.8 ps, worst hold -86.2 ps; 2,163 detoured signal nets (296 touching the banks), longest 253 um for an 88 um span

Clock report on global-route parasitics (latency from the core_clk port, no derate):

.. code-block:: text

   domain      sinks      min     mean      max   target     skew   target  result
   core_clk    25741    311.9    357.8    492.4      350    163.4       80  FAIL   (SS)
   slice_clk    3029    276.0    327.5    395.9      420   -100.4       80  FAIL
   cfg_clk        71    354.0    357.6    359.1      420      4.2       80  PASS
   slow    core_clk  -> slice_clk setup endpoints  1502  over 80 ps   336  worst skew  -118.4 ps
   slow    slice_clk -> core_clk  hold  endpoints  9520  over 80 ps   315  worst skew   119.0 ps
   core_clk    25741    245.4    283.4    399.4      350    144.2       80  FAIL   (TT)
   core_clk    25741    210.0    244.5    351.5      350    135.1       80  FAIL   (FF)

Hold buffers:

.. code-block:: text

   hold buffers 2091
     cell    HB4xp67_ASAP7_75t_R              2091
     region  east                             1052
     region  bank 0 and register channel       442
     region  north band                        401
     region  west strip                        195
   pins fed by hold buffer chains
     pin     logic ahead of a register        1683
     pin     scan input                        333
     pin     SRAM input                        150
     pin     register data                       1

Routing congestion of the global route (``make congestion-picture``):

.. image:: ../doc/two_columns_congestion.png

The east half, with the gather, the capture flops and the request queues, is the most crowded, and the
gap in bank 1's column is red; the west strip has room to spare, so moving the columns west would give the
east more of the die.

Causes read from the paths
--------------------------

Setup. The worst path starts at the core reset synchronizer's second stage and ends at the slot table, and so
do most of the 40 worst endpoints (slot-table state, the event counters, ``first_error``): one flop resets
almost every core register across the die through a buffer tree, and on global-route parasitics one BUFx3
stage of that tree takes 201.7 ps. The RTL gives the slice reset a copy per region since 8d66dda; the core
reset needs the same.

Insertion and core skew. The latest core registers (up to 492.4 ps at SS) are bank write-data registers in
the register channel, below gate copies that clock four registers over 30.4 fF of wire (130.6 ps of slew),
and trunk buffers whose nets grew on the global route (82 ps and 72 ps for two stages near the root, against
about 25 ps on placement parasitics). The gate split bounds a copy's registers by half perimeter on
placement, but the router takes clock leaf nets in the narrow channel the long way round (1,193 clock nets
detoured).

Hold at SS. The worst hold misses end at the probe unit's line-data registers, captured in core_clk from the
snoop data flops in slice_clk, where the slice tree is early against the core registers around them.

What this decided
-----------------

Not routed in detail: WNS -186.6 ps is not close to met. The next run takes the core reset copies (RTL)
and the slice gate split into regional copies at the root, each padded to the core registers around it.

Not checked here: detailed routing, extracted parasitics, mode shift, the gate-level runs.
