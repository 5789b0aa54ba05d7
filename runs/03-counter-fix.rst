03: placement after the counter fix
===================================

Commit 1febabb at ``SLICE_QUEUE_DEPTH`` = 8, on a floorplan sized from its own netlist: core 192.24 x 267.84 um, die 196.56 x 272.16 um, keep-out 97.20 x 54.00 um, 54.02% by the plan's definition. Timing-driven global placement, scan stitching into 16 chains, repair and detailed placement.

.. list-table::
   :header-rows: 1

   * - Clock pair
     - Endpoints
     - Failing
     - WNS (ps), run 02
     - WNS (ps), run 03
   * - core_clk to core_clk
     - 85,629
     - 0
     - -65.6
     - +1.0
   * - core_clk to slice_clk
     - 4,529
     - 0
     - n/a
     - +100.6
   * - slice_clk to core_clk
     - 6,528
     - 0
     - +2.9
     - +3.6
   * - cfg_clk to core_clk
     - 352
     - 0
     - n/a
     - +150.7

Cells 109,044, area 18,844 um2, SLVT 2.2% of cells. A trial global route of the placed design had no overflow (28% average use, 42% on M3).

The worst paths now are the row outputs, from the output queue's read pointer through the queue's read mux to ``eng_row_data`` (139 paths within 40 ps), ``eng_row_ready`` into the first-error capture and the queue state, and the slice reset synchronizer into the counters. They meet with ideal clocks, but have little room for the clock tree: the row data should leave straight from a flop.
