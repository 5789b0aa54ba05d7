04: throughput of the workload run
==================================

The workload run of the bench (16-row tiles at random line addresses, 10% dirty lines, four channels with different per-line latencies, probe round trip up to 108 ns and total up to 218 ns) gave 847 rows per kcycle at ``SLICE_QUEUE_DEPTH`` = 8 and 823 at depth 4, against the goal of 900. All 256 slots were in use most of the time, so the throughput is 256 divided by the mean slot life. A private copy of the bench with a timing monitor split the slot life by segment (depth 8, seed 1, mean core cycles per slot):

.. list-table::
   :header-rows: 1

   * - Segment
     - Before
     - After
   * - allocation to probe accepted
     - 3.5
     - 3.5
   * - probe to answer offered (partner)
     - 87.1
     - 86.0
   * - answer accepted to read queued
     - 5.3
     - 6.1
   * - read queued to request accepted
     - 5.0
     - 5.0
   * - request to beat 0 offered (partner latency and channel queueing)
     - 107.0
     - 99.2
   * - beat 1 to SRAM write
     - 5.9
     - 6.4
   * - SRAM write to read (waiting for older rows)
     - 83.9
     - 70.6
   * - slot life
     - 300.3
     - 278.9

Three causes were found. The snoop data lane was refused on 28% of slice cycles at depth 8 and 41% at depth 4, because the answer queue's room rule opened it only while three or fewer answers were queued, so dirty answers arrived about 18 cycles late and held up in-order release. Response beats were refused on 5 to 10% of slice cycles, mostly beat 1 on the fast channels whose young lines lose the oldest-first bank arbitration, which pushed those channels to 97 to 99% busy. At depth 4 the answer pipeline was blocked on 5% of cycles by full request queues and the dirty-line sequencer. Slot latency itself matters little: three added cycles cost 0.6 rows per kcycle.

Fixes, cumulative, as the mean of 16 seeds (seed 1 in brackets). Cells are from a synthesis of the block at depth 4 before buffering.

.. list-table::
   :header-rows: 1

   * - Fix
     - Cells
     - Depth 4
     - Depth 8
   * - none
     - 63,126
     - 796.9 (823)
     - 848.8 (847)
   * - a request queue counts the entry leaving this cycle as free
     - -72
     - 821.4 (833)
     - 851.4 (854)
   * - response ready counts the line buffer leaving this cycle
     - +86
     - 816.2 (813)
     - 856.4 (859)
   * - age order taken from the incoming beat 0's tag, without a cycle of lag
     - +248
     - 821.2 (819)
     - 863.7 (854)
   * - a completed line may wait in the beat-0 and capture registers while the delivery has a row ready
     - -14
     - 823.0 (843)
     - 869.3 (872)
   * - answer queue of 16 entries instead of 8
     - +325
     - 878.1 (880)
     - 896.8 (902)
   * - a parking register for a clean ack blocked by a full request queue, order per channel kept
     - +527
     - 897.4 (891)
     - 901.8 (901)
   * - three completed lines per channel instead of two
     - +5,291
     - 909.1 (917)
     - 909.1 (912)

Without the third line buffer the signoff seed gave 891 at depth 4, under the goal, so the plan's two completed lines per channel were raised to three. With unlimited line buffers the block tops out near 916, because the response channels are then 91 to 92% busy, so the remaining margin over 900 is small and a single seed spreads by about 10 (seeds 1 to 8 at depth 4: 917 914 905 889 917 907 917 915).

After the fixes, at commit 25e14d3, the signoff bench gives 917 at depth 4 (all-dirty 247, 65-line pitch 944), every run passes at depths 4 and 8, and the worst oldest-line latency fell from 10 to 8 cycles. The changes lengthen some paths, counted on an unbuffered netlist: the core-to-slice path into the response ready flops from 2 to about 9 levels, the age order from 12 to 14, and the tracker read address from 10 to 12. Run 05 places them.

The parking register and the larger answer queue are not in the probe unit's protocol model, and the change of the gather from two to three lines has not been through a design review.
