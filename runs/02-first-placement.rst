02: first placement
===================

The netlist of run 01, placed on the first floorplan (core 190.08 x 268.92 um, keep-out 95.04 x 54.00 um in the north-east corner), through scan stitching, repair and detailed placement.

.. code-block:: text

   cells 106875, area 18585.5 um2, SLVT 2702 (2.5%)
   clock pair            endpoints failing   WNS ps      TNS ps
   core_clk  -> core_clk     56353       34      -65.6     -1109.2
   slice_clk -> core_clk      6526        0        2.9         0.0

Every failing endpoint was a bit of an event counter, with the same path:

.. code-block:: text

   350.0  350.0 ^ input external delay
    12.8  362.8 ^ eng_row_ready (in)
    ...         v OR5x1, OR5x1, OR5x1, OR4x1, OR4x1, OR3x1, OR5x1, OR3x1, OR3x1, OR2x2, OR3x1
    17.5  905.4 v counter[31]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
         -65.6   slack (VIOLATED)

The counters have a synchronous clear with priority over their enable, so synthesis could not give them a clock gate, and turned the enable mux into a carry-in. ``eng_row_ready``, which arrives 350 ps into the cycle, then ran the whole 32-bit carry chain of the ``ROWS`` counter. The fix keeps each counter's sum as a named net apart from its enable, so the late row event only selects between the sum and the old value (run 03).

The slice-to-core paths had 2.9 ps of slack: the slice reset synchronizer's output fans out to the flush logic of the whole core side.
