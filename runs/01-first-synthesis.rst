01: first synthesis at full size
================================

The first synthesis of the whole block, with the first integrated RTL (the working tree just before commit 684334f) at ``SLICE_QUEUE_DEPTH`` = 8, with ORFS synthesis at the WC corner, clock gating and DFFHQx4 barred.

.. code-block:: text

   103481 2.22E+04 cells
    31807 DFFHQNx1_ASAP7_75t_L
      471 ICGx1_ASAP7_75t_R
        6 DFFASRHQNx1_ASAP7_75t_L
       18 fakeram7_128x64
        1 fakeregfile_128x64

The count is twice the plan's estimate of 45,000 synthesized cells, and the flops (31,807) are more than twice the estimate of 13,000 outside the queues. The structures that the plan fixes account for them: the per-channel gathers (5,760 flops), the per-slot row metadata and state (about 4,100), the output queue (2,144), the request queues (11,000 at depth 8) and the interface flops. Every ASAP7 flop usable here has only an inverted output, so most flops also bring an inverter (15,347 inverters).

The request queues cost about 4,000 cells per unit of depth across the four queues (measured by synthesizing depths 4, 8 and 16), against 2,800 in the estimate. At depth 4 the block still comes to about 90,000 placed cells, so depth 4 is the value nearest 50,000 within the accepted range of 4 to 16. No unit was shrunk. The choice is recorded in run 04.

The floorplan sized from this netlist is 190.08 x 268.92 um (core) at 54.06% by the plan's definition, with 18,077 um2 of standard cells after the scan swap and 6,782 um2 of macros.
