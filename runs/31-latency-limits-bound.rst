31: how far the latency-limit throughput is from the block's own cycles
=======================================================================

The bench's ``latency_limits`` test reads 886 to 890 rows per kcycle at ``SLICE_QUEUE_DEPTH`` 8 and 888 to 889 at depth
16 (seeds 1 to 4, RTL of 573806c) against 900. Run 30 found the 256 slots full and each held about 42 core cycles beyond
the partners' latency. These runs measure how many of those cycles must go to reach 900, and how many the block can give
up under the slot rule of the interface specification, where a slot is taken at the line request and freed when its row
is read from the reorder buffer. All of them are RTL simulations in work copies outside the tree.

Where a slot's time goes
------------------------

A monitor in a work copy of the bench recorded each line request (``emit`` in the descriptor unit) and each read from
the reorder buffer (``advance``), both at the core edge that ends the cycle, beside the bench's own transfer times.
Means over the window's lines, depth 8, seeds 1 to 4:

.. list-table::
   :header-rows: 1

   * - Segment
     - Core cycles
     - Whose
   * - read from the reorder buffer to the next line request on that slot
     - 2.4
     - block
   * - line request to probe transfer
     - 3.5
     - block
   * - probe transfer to the answer's first offer
     - 120.1
     - snoop partner
   * - answer offered to answer taken (clean 2.0, dirty 4.0)
     - 2.2
     - valid/ready at slice rate
   * - answer taken to read transfer (clean 8.6, dirty 9.8)
     - 8.7
     - block
   * - read transfer to beat 0 first offered
     - 122.2 to 122.7
     - slice partner and its response lane
   * - beat 0 offered to beat 1 taken
     - 4.0
     - valid/ready at slice rate
   * - beat 1 taken to the read from the reorder buffer
     - 24.3 to 25.0
     - 4.0 block, the rest older rows
   * - slot held, line request to read
     - 285.1 to 286.3
     -
   * - slots in use
     - 253.9
     -

Every answer and every beat is taken at the first slice edge after it appears. Clean acks are taken 2.0 core cycles
after their offer, and dirty answers and response lines 4.0, which is one slice cycle for each beat. The bench's window
counters agree (ack lanes held on 0 slice edges, beat 0 held by ``snp_data_ready`` on 0, response beats held by
``slcN_rsp_ready`` on 11 to 39 of 30,000, depths 8 and 16). The block therefore adds no back-pressure to remove on these
lanes. Its own cycles in the slot's loop are 2.4 + 3.5 + 8.7 + 4.0 = 18.6. The 4.0 is the time from beat 1 to the read
for a row whose older rows had all been read when beat 1 arrived. The remaining 20 cycles after beat 1 are the wait for
older rows, which were late on their slices' response lanes (busy with 0.87 to 0.91 beats per slice cycle), and for the
rows ahead to be read at one per core cycle.

Cycles needed
-------------

A cycle taken out anywhere in the loop moves every later step of the line by the same amount, so shortening the snoop
partner's answer delay stands in for any internal cut. A work copy of the bench set ``u_snoop.delay_min`` and
``delay_max`` to fewer slice cycles than the 60 that 105 ns gives, with the RTL unchanged:

.. list-table::
   :header-rows: 1

   * - Cut (core cycles)
     - Depth 8, seeds 1 to 4
     - Depth 16, seeds 1 to 4
   * - none
     - 886, 888, 889, 890
     - 889, 889, 889, 888
   * - 8
     - 898, 898, 900, 898
     - not run
   * - 10
     - 902, 899, 904, 903
     - 901, 901, 904, 904
   * - 12
     - 904, 910, 906, 906
     - 901, 907, 906, 906

Every seed reaches 900 at depth 8 only with 10 to 12 core cycles out of the loop. Each cycle gives 1.3 to 1.5 rows per
kcycle, not the 3 that 256 slots over a fixed hold would give, because the response lanes' queues grow with the figure
and take back part of every cut.

Cycles the block can give up
----------------------------

The ports are registered at slice rate, which sets a floor for each internal segment. A probe waits one slice cycle in
its port flops after the slice edge that loads it, so the read that frees a slot is at least about 2.5 core cycles from
the next probe transfer even when the line request is made in the read's own cycle. An ack is captured at a slice edge
and needs a tracker read before its read can be loaded into the request port flops, which then wait one slice cycle.
That is 4 core cycles for the first ack of an edge and 6 for the second if the tracker macro's output went straight to
the request port flops, against the 8.6 measured for clean acks. Beat 1 is captured at a slice edge and gathered, and
the bank write register could feed ECC stage 1 directly, which gives about 2 against 4.0. The floors add to about 9.5 of
the 18.6 cycles, so at most about 9 can go, against the 10 to 12 needed. Several of those cuts need combinational paths
across the die from the delivery's read decision to the probe port and from the tracker macro to the east request ports.

The largest of them was measured. A work copy of the RTL makes the line request in the cycle of the read that frees the
slot (room kept as two registered flags, with and without that cycle's read), sends it to the free list, the tracker,
the probe queue and the slot table without the request register, and lets the slot table give a slot to a line request
in the cycle that frees it. Line request to probe transfer fell to 2.5 cycles and the gap after the read to 0.3, 3.1
cycles in all:

.. list-table::
   :header-rows: 1

   * - Test
     - Depth
     - RTL of 573806c
     - Line request in the cycle of the read
   * - ``latency_limits``
     - 8
     - 886, 888, 889, 890 (mean 888.3)
     - 896, 889, 891, 889 (mean 891.3)
   * - ``latency_limits``
     - 16
     - 889, 889, 889, 888
     - 894, 895, 893, 893
   * - ``dirty25_any_order``
     - 8
     - 881, 892, 889, 893
     - 897, 883, 881, 885

Its path runs from the read decision through the line request into the 256 slot-table entries, the tracker's write, the
free list and the probe port flops in one core cycle. It gives 3 rows per kcycle on the mean at depth 8 and 5 at depth
16, so it is not in the tree.

The latency condition near 900
------------------------------

The response lanes' queueing counts as partner latency, since ``latency_limits`` takes each interval to the first offer.
In the runs above at 898 to 910 rows per kcycle the read-to-beat-1-offer part of probe plus slice was 112.0 to 113.3 ns,
against 110.4 to 110.9 ns at 886 to 890. With the test's own probe round trip of 106.9 ns that is 218.9 to 220.2 ns, so
a block that reached 900 would leave the test about 1 ns inside its 220 ns condition, and the seed at depth 16 that read
901 with a 12-cycle cut would be outside it.

Result
------

No change within the slot rule of the interface specification brings ``latency_limits`` to 900 on seeds 1 to 4 at depth
8 or 16: it needs 10 to 12 core cycles out of the loop, and the block holds about 9 that its slice-rate ports allow to
go. Taking the slot at the read, not at the line request, would take the probe round trip (about 125 core cycles) out of
every slot's hold. That changes the slot accounting of the interface specification and ``SLOT_LIMIT``, needs storage for
answers whose slot is still held by the row 256 ahead (the answer pipeline would otherwise wait behind an older row's
late answer), and could let a later write-back of the same line reach the slice ahead of a held read. It is an
architecture change and was not tried. The RTL is unchanged, and the pending rows stand.

The figures of 573806c at depth 8 come from ``python3 scripts/workload_depth.py --depth 8 --seeds 1 2 3 4 --tests
latency_limits,dirty25_any_order`` (the same as run 30's). The work copies were built with the bench's own Verilator
options and run with ``+test=latency_limits`` or ``+test=dirty25_any_order`` and seeds 1 to 4.