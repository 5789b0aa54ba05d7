37: cuts in the reorder slot's loop within the slot rule
=======================================================

Run 34 found that the corrected ``latency_limits`` test reaches 900 rows per kcycle on seeds 1 to 6 once about 6 core
cycles are taken out of each reorder slot's loop at ``SLICE_QUEUE_DEPTH`` 8, and 8 at depth 16, with the partners'
latency held where it is. These runs take cycles out of the block's own part of the loop and keep the slot rule of the
interface specification (a slot is held from the line request until its row is read from the reorder buffer), the
partners of the test and every register. Each cut is one commit on the branch ``slot-loop-cuts``, on top of main at
677d5a0 (RTL of 573806c). None of them is on main.

With all four cuts every seed reaches 900 at depth 16 (900 to 905), but seeds 4 and 6 stay at 898 at depth 8. The
block's own intervals in the loop are about 7 core cycles shorter, yet the slot hold falls by less than one cycle. At
the higher rate the slices' response lanes queue longer and rows wait longer for the older rows ahead of them, which
takes back nearly all the shorter intervals. The test counts the lane queueing as partner latency, so its probe plus
slice mean rises to 219.2 to 219.9 ns, against its 220 ns condition. The gain comes almost entirely from slots that no
longer stand idle between a read and the next line request.

The cuts
--------

#. 5629976: the descriptor keeps two registered room flags, one for the slots in use and one for the case that a read
   in the coming cycle frees a slot. With the second, a line request is made in the cycle in which the delivery reads
   the row that frees its slot, and the slot table lets the request take that slot at the same edge. The request goes
   to the slot table, the tracker, the free list and the probe queue without the request register. An entry is now in
   use two or three core cycles before its probe is sent, not three or four, and the interface specification says so.
#. e9b6f8b: when the head slot's line is in a gather buffer, the delivery reads the head in the cycle in which that
   line is loaded into its bank's write register, and ECC stage 1 takes the row from the register at the next edge
   instead of from the macro outputs. The line is never written to its macro, because its slot may already belong to
   the row 256 behind. A flag for each of the 12 gather buffers, registered from the age compare in ``tsp_rob_write``,
   marks the head's line. The bench's oldest-line latency falls from 8 to 6 core cycles after the last beat at the pins.
#. 79dc622: an empty slice request queue passes the beat being pushed to its port flops, so a read pushed in a core
   cycle that ends on a slice edge leaves at that edge.
#. 17afe03: the answer pipeline pushes in stage 1, straight from the tracker's output, without the stage 2 register.
   An answer for an entry whose release waits in the holding register is stale, since that entry's beat 1 has been
   processed. With the third cut the first ack of a slice edge now reaches the port flops at the next slice edge.

Run 31's other candidate, the last beat taken from the capture flops straight into the bank write register, would save
one more cycle for the head's line. It was not made.

Results
-------

``latency_limits``, rows per kcycle on seeds 1 to 6, with the range of the test's probe plus slice means (its round trip
is 106.9 ns in every run):

.. list-table::
   :header-rows: 1

   * - Commit
     - Depth 8
     - Mean
     - Probe plus slice
     - Depth 16
     - Mean
     - Probe plus slice
   * - 677d5a0 (main)
     - 894, 897, 895, 894, 901, 895
     - 896.0
     - 217.6 to 218.4 ns
     - 894, 893, 895, 891, 892, 895
     - 893.3
     - 218.1 to 218.6 ns
   * - 5629976, request in the read's cycle
     - 896, 899, 895, 903, 898, 901
     - 898.7
     - 218.6 to 219.0 ns
     - 899, 899, 898, 899, 898, 898
     - 898.5
     - 218.8 to 219.2 ns
   * - e9b6f8b, head's row from the write register
     - 898, 897, 901, 901, 901, 903
     - 900.2
     - 218.9 to 219.5 ns
     - 905, 903, 904, 903, 902, 902
     - 903.2
     - 218.7 to 219.1 ns
   * - 79dc622, queue passes a push to the port
     - 907, 902, 901, 904, 898, 903
     - 902.5
     - 218.8 to 219.6 ns
     - 904, 905, 900, 900, 899, 905
     - 902.2
     - 219.0 to 219.6 ns
   * - 17afe03, push from the tracker's output
     - 903, 905, 905, 898, 900, 898
     - 901.5
     - 219.2 to 219.9 ns
     - 902, 905, 902, 900, 905, 905
     - 903.2
     - 219.4 to 219.8 ns

Depth 16 passes on every seed at e9b6f8b and at 17afe03. Depth 8 never does. A cut moves every later event of the
run, so a seed's figure moves by a few rows either way from one commit to the next, and the means say more than single
seeds. Seeds 7 to 12 at 17afe03 read 905, 902, 907, 905, 903, 903 at depth 8 and 903, 905, 907, 908, 904, 899 at
depth 16, so two seeds in twelve miss at depth 8 and one in twelve at depth 16, each by one or two rows. The two seeds
that miss at depth 8 already read 219.9 and 219.7 ns for probe plus slice.

``dirty25_any_order`` at depth 8 reads 881, 892, 889, 893, 888, 882 at 677d5a0 (mean 887.5) and 887, 902, 899, 901,
899, 899 at 17afe03 (mean 897.8).

Where a slot's time goes
------------------------

A work copy of the bench, outside the tree, recorded each line request and each read from the reorder buffer, as in
run 34, and also the time from a read to the next line request on its slot. Means over seeds 1 to 6, depth 8, in core
cycles:

.. list-table::
   :header-rows: 1

   * - Interval
     - 677d5a0
     - 5629976
     - e9b6f8b
     - 79dc622
     - 17afe03
   * - read to the next line request on the slot
     - 2.17
     - 0.08
     - 0.08
     - 0.08
     - 0.03
   * - line request to the probe's transfer
     - 3.51
     - 2.49
     - 2.48
     - 2.48
     - 2.48
   * - probe's transfer to the first edge that can take the answer
     - 120.29
     - 120.29
     - 120.29
     - 120.29
     - 120.29
   * - answer's transfer to the read's transfer
     - 8.84
     - 8.83
     - 8.81
     - 7.94
     - 6.98
   * - read's transfer to the first edge that can take beat 1
     - 125.09
     - 125.84
     - 126.31
     - 126.37
     - 126.79
   * - beat 1's transfer to the read from the reorder buffer
     - 25.66
     - 27.26
     - 26.24
     - 26.41
     - 27.33
   * - slot held, line request to read
     - 283.39
     - 284.71
     - 284.14
     - 283.50
     - 283.87
   * - slots in use
     - 254.07
     - 255.90
     - 255.90
     - 255.90
     - 256.00

At depth 16 the hold goes from 284.28 to 283.34 cycles and the slots in use from 254.10 to 256.00, with the same
pattern in the other rows. The first cut fills the slots, and 256 / 283.9 cycles is 0.902 rows per core cycle. The other
three take 1.9 cycles off the answer path and 2 off a lone line's last interval, and the lanes and the wait for older
rows give back all but about 0.8 of them.

Cost
----

Cells and starting utilization from CI's flow (``make ci-flow NUM_CORES=3``, then ``make check-floorplan``) on a copy
of each commit:

.. list-table::
   :header-rows: 1

   * - Commit
     - Synthesized cells
     - Standard cells at scan size (um2)
     - Starting utilization
   * - 677d5a0
     - 94,700
     - 16,803.3
     - 54.18%
   * - 5629976
     - 95,448
     - 16,843.6
     - 54.27%
   * - e9b6f8b
     - 97,152
     - 17,019.1
     - 54.67%
   * - 79dc622
     - 99,446
     - 17,271.5
     - 55.25%
   * - 17afe03
     - 100,004
     - 17,240.7
     - 55.18%

The floorplan check passes at every commit, with 0.3 points left at 17afe03. The queue's pass to the port costs most
(a 344-bit multiplexer in front of each channel's port flops), then the write register's path into ECC stage 1 and the
head flags.

Each cut adds combinational paths across the die. Their lengths, taken from the floorplan of the plan (centre to
centre, Manhattan):

.. list-table::
   :header-rows: 1

   * - Cut
     - Path in one core cycle
     - Regions
     - Length
   * - 1
     - read decision, line request, probe queue offer to the snoop probe flops and the tracker's write port; also
       ``eng_desc_ready``
     - west strip to north band
     - 150 to 230 um
   * - 2
     - gather buffer flags to the read decision, in series with cut 1's path; the read decision back to the head flags
     - lower east to west strip, then north band
     - 100 to 250 um, up to about 450 um in series
   * - 2
     - bank write register into ECC stage 1's multiplexer
     - register channel
     - under 20 um
   * - 3
     - push to the request port flops and their payload enables (344 flops per channel)
     - north band to upper east
     - 100 to 250 um
   * - 4
     - tracker macro output through the push decision to the request port flops
     - north band to upper east
     - 130 to 200 um, after about 240 ps of macro clock-to-output

CI's flow places for wire length alone and repairs nothing, so its database reads setup in nanoseconds on unbuffered
nets. Setup was read after the first steps of the flow's placement stage on that database (port buffers,
``repair_design`` and detailed placement, without ``repair_timing``), with placement parasitics at SS in mode func, by
a script outside the tree. The placement stage's own run, with ``repair_timing``, was stopped after 10 minutes in its
first pass (WNS -529.6 ps, 8,576 endpoints). Before any setup repair:

.. list-table::
   :header-rows: 1

   * - Clock pair
     - 677d5a0: WNS, failing endpoints
     - 17afe03: WNS, failing endpoints
   * - core_clk to core_clk
     - -526.1 ps, 8,660 of 49,506
     - -529.6 ps, 7,161 of 49,225
   * - core_clk to slice_clk
     - -247.2 ps, 4 of 1,510
     - -414.6 ps, 1,394 of 1,510
   * - slice_clk to core_clk
     - -438.7 ps, 1,099 of 10,919
     - -373.0 ps, 1,787 of 11,173

Both worst core_clk paths start at ``div_slice_phase`` and are not new. The worst through the changed logic at
17afe03:

.. code-block:: text

   u_probe.u_tracker.u_macro/rdata_out[55] -> slc0_req_wdata[228]$_SDFFCE_PN0P_/D              -401.6 ps
       (239.8 ps macro clock-to-output, then 966.6 ps through the push decision, the queue's valid and the
        payload enables; 677d5a0's tracker paths end at the stage 2 register with +583.3 ps)
   u_rob.g_channel[3].u_gather.line_valid[2] -> eng_desc_ready                                    -298.0 ps
   u_rob.u_delivery.credit -> eng_desc_ready                                                      -153.5 ps
   u_rob.u_delivery.read_valid -> u_rob.u_delivery.check_syndrome[2]                              -399.6 ps
       (677d5a0: -376.0 ps)
   _161535_ (a copy of u_probe.free_read[0]) -> snp_probe_id_0[4]                                  -20.9 ps
       (677d5a0's worst into the snoop probe flops: +168.3 ps)
   u_rob.u_delivery.credit -> u_rob.u_slots.aborted[241]                                           +55.0 ps
       (677d5a0: +157.5 ps)

The request ports are the clear cost. Of the 1,510 core_clk to slice_clk endpoints, 1,376 are request port payload flops, and
1,394 now fail by up to 415 ps, where 4 failed before, because the ports' valid and payload enables come from the
tracker's output through the push decision (cuts 3 and 4 together). ``eng_desc_ready`` now follows the read decision, and from the gather flags
the path misses its 350 ps output budget by 298 ps. It would be shorter if the ready left out a last row requested in
the cycle of a read, at the cost of a cycle between descriptors whenever that happens. Whether ``repair_timing`` and
the timing-driven placement of the full flow close these paths was not found out.

Checks
------

The sign-off bench at the built depth (``signoff run signoff/tsp.toml --only bench -j 3``) passes 16 of 16 at every
commit, with the workload at 914 (677d5a0), 911, 916, 915 and 920. At 17afe03, ``make function SIGNOFF_CORES=3`` (6 min
28 s) passes design, bench, coverage (3 of 3) and mutants (2 of 2), with one new survivor:

.. code-block:: text

   note: survivor 98 (control): rtl/tsp_descriptor.sv:147: 'slots_next <= slot_limit' stuck at 0 in
   'if (core_rst) begin', in the logic of u_descriptor.room_after_read

With that mutant the line request waits a cycle after the read that frees its slot, which only the throughput tests
outside the sign-off bench would show. The four-state check on the RTL (``scripts/four_state.py``) passes.

How the runs were made
----------------------

The figures in the results table come from, in the worktree of each commit,

.. code-block:: text

   python3 scripts/workload_depth.py --depth 8 --seeds 1 2 3 --tests latency_limits
   python3 scripts/workload_depth.py --depth 8 --seeds 4 5 6 --tests latency_limits

and the same at depth 16, in two calls so that no more than three simulations ran at once. ``dirty25_any_order`` and
seeds 7 to 12 ran the same way. The interval table comes from the work copy of the bench, built with the bench's own
Verilator options.

Not checked
-----------

No full placement, clock tree, route or gate simulation was run, so the timing above is read before setup repair and
says only which paths got longer. The new survivor has no test yet. The probe pipeline model (``proto/tsp_probe_pipeline.m``)
still has the stage 2 register and neither of the new bypasses, and ``make model`` was not run. The changes add
bypasses to the pipeline that the design review has not seen, and they need its review before they can land. Run 31's
capture-to-write-register cut was not made. ``signoff/pending`` is unchanged: ``latency_limits`` still misses at depth
8, and at depth 16 it passes seeds 1 to 6 but not seed 12.

The four cuts' RTL and bench changes are kept as ``runs/37-slot-loop-cuts.patch``, made by ``git diff 677d5a0 b17d307
-- rtl tb``. It applies to 677d5a0 with ``git apply``.
