30: slot hold at the latency limits, the counted row index, and hold on the divided clocks
==========================================================================================

The engine link's throughput figure holds for partner latencies up to means of 110 ns (probe round trip) and 220 ns
(probe plus slice). The bench's new ``latency_limits`` test offers traffic just inside both limits, with 10% dirty
lines, and reads 886 to 890 rows per kcycle at ``SLICE_QUEUE_DEPTH`` 8 (seeds 1 to 4) against 900. This record
covers what was measured about that miss, the RTL change that brought the starting utilization back within the
floorplan check, the flow changes for run 29's two sign-off misses, and the layout of the result.

Where a slot's time goes
------------------------

A monitor on the slot pointers (``emit`` and ``issue_ptr`` in the descriptor unit, ``advance`` and ``read_ptr`` in the
reorder buffer) was added to a work copy of the bench for these runs and is not in the tree: the bench also runs on
the netlists, which have no such signals. With the ``latency_limits`` partners at depth 8 (seeds 1 to 4, RTL of
c72e323) it read:

.. code-block:: text

   slots in use                           253.9 of 256 on average
   slot hold, line request to read        286.4 core cycles (seed 4: 284.9)
   line request to probe transfer           5.5
   probe transfer to answer transfer      122.3   (first offered at 120.1)
   answer transfer to read transfer         8.7   (clean acks 6 or 8, dirty 8 to 20)
   read transfer to last beat transfer    126.6   (first beat first offered at 122.6)
   last beat to read from the buffer       23.1   (rows whose older rows had all arrived: 8.2)

Of the 23.1 cycles after the last beat, 13.7 are the wait for an older row's data. Split by cause, the older row that
arrived last was late on its slice's response lane (15.5 cycles on average against the row that waited) and hardly
anywhere else (0.7 cycles in the block's answer-to-read path, under 0.1 in the probe path). The rest is the write
path (about 4 cycles for a lone line) and the queue of ready rows read at one per cycle.

Internal cuts tried
-------------------

Each was a work copy of the RTL with four snoop line buffers, ``latency_limits`` at depth 8, seeds 1 to 8:

.. list-table::
   :header-rows: 1

   * - Change
     - Rows per kcycle
   * - none
     - 887.8 (884 to 890)
   * - slot room taken from the read pointer after this cycle's read, one cycle sooner
     - 889.1 (887 to 893)
   * - and a freed slot given to a line request in the cycle of its read
     - 890.6 (887 to 893)
   * - and a read pushed into an empty slice queue passed straight to the port
     - 891.0 (889 to 893)

The read bypass took 0.75 cycles off the answer-to-read interval on seed 1 and added them to the response lanes'
queues and to the wait for older rows. As a bound, the first change with partner latencies 14 core cycles shorter
(snoop 99.7 ns, slices 51 slice cycles) gave 910.2 (906 to 913), and with 4 cycles shorter on the slices, with the
second change as well, 897.2 (895 to 898, seeds 1 to 4): about 1.5 rows per kcycle for each cycle. Reaching 900
would take about 8 cycles off an internal path of about 18 (5.5, 8.7 and the write path), most of it slice-edge
alignment, the tracker read and the registered ports; the cuts above found about 2. None of the changes is in the
tree. The plan's Throughput section now gives the slot count that this hold implies (261 at 0.9
rows per core cycle), and ``signoff/pending`` lists the miss.

Starting utilization
--------------------

The masks of 83a0966 took the cells to 17,461 um2 at scan size and the starting utilization to 55.69%, outside the
floorplan check's 54% +- 1.5. Three snoop line buffers in place of four (c72e323) gave 54.70% on a work copy, but the
new ``dirty25_any_order`` test, with the snoop partner offering ready answers in random order, fell from 881 to 896
to 855 to 872 rows per kcycle at depth 8 (seeds 1 to 9). The buffers went back to four in 573806c, and the slot
table's 4-bit row index for each slot (1,024 flops) became a counter at the head, since every descriptor's rows take
consecutive slots from index 0 to the row marked last. CI's floorplan flow on that RTL gives 16,803 um2 and 54.18%.
A first start of this run on c72e323 was stopped in global placement when the buffers went back.
