34: partner latency in ``latency_limits`` counted to the transfer
==================================================================

The interface specification takes both latency conditions at the pins as if the block took every transfer when first
offered, and ends each interval at a transfer: the probe round trip at the transfer of the answer (beat 1 for a dirty
ack), probe plus slice latency at the transfer of the slice's beat 1. The bench's snoop and slice models decide at the
falling core edge before a slice edge and drive at that edge, so the block samples a new answer or beat first at the
next slice edge. ``latency_limits`` ended both intervals at the driving edge, one slice cycle (2 core cycles, 1.78 ns)
short of the first edge that can take the answer or beat. A clean ack that the block could first take 122 core cycles
after its probe was counted as 120, and a beat 1 that it could first take 114 core cycles after its read was counted
as 112, each plus any wait on its lane.

Cause and fix
-------------

Counted to the transfer, the partners of 573806c's test (snoop 60 slice cycles, slices 55) give means of 108.7 ns
and 220.9 to 221.3 ns at depth 8 (seeds 1 to 4), outside the 220 ns condition. The test's limit check used the short
count (106.9 and 217.3 to 217.9 ns), so it passed, and its 886 to 890 rows per kcycle at depth 8 did not measure the
figure at the stated conditions.

In 7ea0963 the test ends each interval at the first slice edge that can take the answer or beat 1, and judges the limits
on that count. The snoop partner answers one slice cycle sooner (59) and the slices return their beats one slice cycle
sooner (54), still in read order: a clean ack can first be taken 120 core cycles (106.7 ns) after its probe, a dirty
ack's beat 1 at 122, and a slice's beat 0 110 core cycles (97.8 ns) and beat 1 112 core cycles (99.6 ns) after the read,
or later while the response lane is busy with earlier reads. The partner-side maxima that every throughput run prints
use the same count. The RTL is unchanged.

The limit check still fails when the partners leave the conditions. A copy of 7ea0963 with the old partners (60 and 55)
in ``test_latency_limits`` failed the limit check on every seed of ``python3 scripts/workload_depth.py --depth 8 --seeds
1 2 3 4 --tests latency_limits``, and the script exited with status 1. Seed 1:

.. code-block:: text

   BENCH FAIL: test latency_limits cycle 62541: latency means outside the conditions of the throughput figure:
   probe round trip 108.7 ns (limit 110 ns), probe plus slice 221.3 ns (limit 220 ns)

Seeds 2 to 4 read 221.2, 221.2 and 220.9 ns.

Figures
-------

Seed 1 at depth 8:

.. code-block:: text

   latency to the first edge that can take the answer and beat 1, over 53658 lines: probe round trip mean 106.9 ns
   (limit 110 ns), probe plus slice mean 218.4 ns (limit 220 ns)
   FIGURE rows_per_kcycle_latency_limits 894

Rows per kcycle over the window of 60,000 core cycles, with the means that each test judged (RTL of 573806c, 10% dirty
lines, window from 2,000 core cycles after the traffic starts):

.. list-table::
   :header-rows: 1

   * - Seed
     - Depth 8, before (short count)
     - Depth 8, 7ea0963
     - Depth 16, before (short count)
     - Depth 16, 7ea0963
   * - 1
     - 886 (106.9, 217.8 ns)
     - 894 (106.9, 218.4 ns)
     - 889 (106.9, 217.4 ns)
     - 894 (106.9, 218.5 ns)
   * - 2
     - 888 (106.9, 217.6 ns)
     - 897 (106.9, 218.1 ns)
     - 889 (106.9, 217.5 ns)
     - 893 (106.9, 218.4 ns)
   * - 3
     - 889 (106.9, 217.6 ns)
     - 895 (106.9, 218.3 ns)
     - 889 (106.9, 217.4 ns)
     - 895 (106.9, 218.2 ns)
   * - 4
     - 890 (106.9, 217.3 ns)
     - 894 (106.9, 218.2 ns)
     - 888 (106.9, 217.4 ns)
     - 891 (106.9, 218.6 ns)
   * - 5
     - 884 (106.9, 217.9 ns)
     - 901 (106.9, 217.6 ns)
     - 888 (106.9, 217.4 ns)
     - 892 (106.9, 218.4 ns)
   * - 6
     - 888 (106.9, 217.6 ns)
     - 895 (106.9, 218.2 ns)
     - 887 (106.9, 217.6 ns)
     - 895 (106.9, 218.1 ns)
   * - mean
     - 887.5
     - 896.0
     - 888.3
     - 893.3

The test stays under 900 on five of six seeds at depth 8 and on all six at depth 16, 3 to 9 rows per kcycle short
except seed 5 at depth 8. Response beats were held by ``slcN_rsp_ready`` on 20 to 60 of the window's 30,000 slice edges
per channel. The ack lanes were held on 8 slice edges and beat 0 on 1 in seed 5 at depth 8, and neither in the other
runs. ``dirty25_any_order``, run beside it at depth 16, reads 906 to 914 as before.

Where a slot's time goes
------------------------

A work copy of the bench at 7ea0963, outside the tree, recorded each line request (``emit`` in the descriptor unit) and
each read from the reorder buffer (``advance``) at the core edge that ends the cycle, as in run 31, and the mean of
``issue_ptr - read_ptr`` over the window. Depth 8, seeds 1 to 6, with the same figures as the test above:

.. list-table::
   :header-rows: 1

   * - Segment
     - Core cycles
   * - line request to the probe's transfer
     - 3.5
   * - probe's transfer to the first edge that can take the answer (partner)
     - 120.3
   * - that edge to the answer's transfer
     - 0.0
   * - answer's transfer to the read's transfer (clean 8.7, dirty 9.8)
     - 8.8
   * - read's transfer to the first edge that can take beat 1 (partner and its lane)
     - 124.5 to 125.4
   * - that edge to beat 1's transfer
     - 0.0
   * - beat 1's transfer to the read from the reorder buffer
     - 24.5 to 26.2 (mean 25.7)
   * - slot held, line request to read
     - 281.7 to 284.1 (mean 283.4)
   * - slots in use
     - 254.0 to 254.1

By the interface's count the partners take 245.4 core cycles, and the block adds 38.0 (3.5 + 8.8 + 25.7). The plan's
Throughput section gives the slot count that follows: 0.9 x (247.5 + 38) = 257 at the 220 ns limit, against 256, so the
slots cover about 0.897 rows per core cycle there.

Cycles needed
-------------

As in run 31, a shorter snoop partner stands in for a cut anywhere in the slot's loop. The same work copy took
``+snoop_delay`` in slice cycles, every other setting as in 7ea0963:

.. list-table::
   :header-rows: 1

   * - Cut (core cycles)
     - Depth 8, seeds 1 to 6
     - Depth 16, seeds 1 to 6
   * - none
     - 894, 897, 895, 894, 901, 895
     - 894, 893, 895, 891, 892, 895
   * - 2
     - 897, 896, 898, 894, 893, 898
     - 898, 897, 895, 892, 896, 896
   * - 4
     - 897, 899, 898, 899, 896, 898
     - 900, 901, 897, 899, 901, 901
   * - 6
     - 901, 905, 900, 904, 904, 903
     - 899, 904, 904, 904, 901, 903
   * - 8
     - 907, 903, 909, 906, 905, 906
     - 909, 908, 903, 902, 904, 904

Every seed reaches 900 with 6 core cycles out of the loop at depth 8 and with 8 at depth 16, against the 10 to 12 that
run 31 found on the short count. Run 31's bound on what the block's slice-rate ports allow (about 9 of its 18.6 cycles)
does not depend on the count. No such cut was made here.

How the runs were made
----------------------

The test's figures are RTL simulations through ``signoff run --only bench`` (Verilator), 4 runs at a time, from

.. code-block:: text

   python3 scripts/workload_depth.py --depth 8 --seeds 1 2 3 4 5 6 --tests latency_limits
   python3 scripts/workload_depth.py --depth 16 --seeds 1 2 3 4 5 6 --tests latency_limits,dirty25_any_order

at 7ea0963 for the new figures, and with ``--tests latency_limits`` alone at c6df2c9 for the columns before. The slot
and cut figures come from the work copy, built with the bench's own Verilator options and run with ``+test=latency_limits``, seeds 1 to 6
and ``+snoop_delay=59`` to ``55``, at most five at a time.

At 6ac7270, with the pending rows' new floors, ``make throughput-depth8`` passes (``latency_limits`` 894 to 897 on
seeds 1 to 4, listed down to 894; the other three tests read as before), and ``make function`` passes design, bench
(16 of 16), coverage and mutants.

Not checked: no synthesis, layout or gate simulation, since neither the RTL nor the sign-off bench's list changed. The
slot segments were not measured at depth 16.
