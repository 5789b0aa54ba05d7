44: the answer pushed from the tracker's output, and how the latency test's figure moves with its partners
===========================================================================================================

``latency_limits`` (10% dirty lines; the snoop partner makes each answer ready 59 slice cycles after its probe, each
slice makes a read's beats ready 54 slice cycles after the read, or later while its response lane is busy) missed 900
rows per kcycle over its 60,000-cycle window on the RTL of 0d75068: 897 to 905 at depth 8 (seeds 21 to 24 under 900)
and 897 to 907 at depth 16 (seeds 7, 8, 10, 12, 15 and 17 under 900). This run measures how the figure and the
partners' latency means move together on that traffic, tries a change of the answer path that sends a clean answer's
read one slice edge sooner, and places it. The change is not on main, since no form of it passes the test on every
seed at both depths and its layout has not run. It is kept as ``runs/44-answer-push.patch`` (against 31a5b85) and
``runs/44-answer-push-late-release.patch`` (on top of it).

How the figure and the means move together
------------------------------------------

The slices' fixed delay was set to 52, 53, 54 (the test's), 55 and 56 slice cycles in copies of the bench, nothing
else changed, on the RTL of 0d75068, seeds 1 to 24 (56: depth 8, seeds 1 to 6). The runs were made with a work harness
that builds the bench with the sign-off bench item's Verilator options; ``runs/44-sweep.py``, which writes the same
copies and runs the sign-off command's bench item on them, gave the same figure and means on every seed of delay 53 at
depth 8, seeds 1 to 12.

.. list-table::
   :header-rows: 1

   * - Slice delay (slice cycles)
     - Depth
     - Rows per kcycle
     - Probe plus slice mean (ns)
     - Seeds under 900
     - Seeds at or over 220 ns
   * - 52
     - 8
     - 903 to 911, mean 907.0
     - 216.2 to 216.8
     - none
     - none
   * - 52
     - 16
     - 902 to 911, mean 906.8
     - 216.3 to 216.9
     - none
     - none
   * - 53
     - 8
     - 902 to 908, mean 905.0
     - 217.5 to 218.3
     - none
     - none
   * - 53
     - 16
     - 902 to 909, mean 905.7
     - 217.6 to 218.4
     - none
     - none
   * - **54 (the test)**
     - 8
     - 897 to 905, mean 901.8
     - 218.9 to 219.9
     - 21, 22, 23, 24
     - none
   * - **54 (the test)**
     - 16
     - 897 to 907, mean 902.4
     - 218.9 to 219.9
     - 7, 8, 10, 12, 15, 17
     - none
   * - 55
     - 8
     - 894 to 905, mean 898.8
     - 220.3 to 221.2
     - 16 of 24
     - all 24
   * - 55
     - 16
     - 894 to 902, mean 898.2
     - 220.4 to 221.1
     - 17 of 24
     - all 24
   * - 56
     - 8
     - 895 to 901 (seeds 1 to 6)
     - 221.9 to 222.1
     - 5 of 6
     - all 6

The probe round trip mean is 106.9 to 107.0 ns in every run. One slice cycle (1.78 ns) of partner delay moves the
figure by about 3 rows per kcycle and the probe plus slice mean by 1.3 to 1.5 ns, not 1.78: the rest is the slices'
own queues on their response lanes, which grow with the rate. Within one delay the seeds that read least are the ones
with the highest means (at 54 and depth 8, seed 21 reads 897 at 219.9 ns and seed 2 reads 904 at 218.9 ns), since a
seed whose addresses load one channel more queues longer there. The test's traffic therefore sits in a narrow band:
at 54 the means are within 0.1 to 1.1 ns of the 220 ns limit, and a block that moves more rows through the same
partners lengthens their queues and moves the means towards the limit as it goes.

The answer pushed from the tracker's output
-------------------------------------------

A clean answer taken at slice edge E reads the tracker at the core edge after E. Up to 0d75068 the tracker word went
into a push stage register at the next edge, which is slice edge E + 2 core cycles, the push filled the slice request
queue at E + 3, and the port flops took the read at slice edge E + 4, so the slice could take it at E + 6. In the
change (``runs/44-answer-push.patch``) the push is made from the macro's output in the cycle after the read, so an
empty queue passes the read to the port flops at E + 2 and the slice can take it at E + 4. Each channel's room for the
answer (its queue not full, the write-back sequencer not owing it a beat, no parked answer for it) is worked out from
registers, and the tracker word's channel only picks one of the four. An answer whose entry has a held release
pending (a dirty answer whose beat 1 and read are queued) is stale, since that entry is already free by the interface
specification's rule.

The patch's second part makes each slice request queue write its free entries whenever a push may come (a register
says so) and move its pointers only on a push, so that no entry's enable waits for the tracker word; entries past the
queue's count are never read, and with the queue full only the entry popped in that cycle is written.

The throughput tests on the change (``make throughput-depth8`` and ``make throughput-depth16`` as they stood at 31a5b85, in clones with the
answer path's part, before and after the channel pick was written from registers, which gave the same figures, and
``scripts/workload_depth.py --depth 4 --seeds 1 2 3 4 --tests dirty25,dirty25_even`` on the first; the whole patch gave
the same ``latency_limits`` figures at depth 8 on seeds 1 to 6; the 24-seed ``latency_limits_long`` figures come
from the work harness, on main's RTL and on the whole patch):

.. list-table::
   :header-rows: 1

   * - Test
     - Depth
     - Seeds
     - 0d75068
     - With the change
   * - ``latency_limits``
     - 8
     - 1 to 24
     - 897 to 905, mean 901.8, four under 900
     - 900 to 908, mean 904.1; means 219.2 to 219.8 ns
   * - ``latency_limits``
     - 16
     - 1 to 24
     - 897 to 907, mean 902.4, six under 900
     - 898 to 909, mean 903.9; seed 12 reads 898 at 219.8 ns, seed 7 901 just under 220 ns
   * - ``latency_limits_long`` (240,000 cycles)
     - 8
     - 1 to 24
     - 898 to 903, mean 901.7; seeds 18 and 21 read 898 and 899 at 219.7 and 219.6 ns
     - 901 to 907, mean 903.6
   * - ``latency_limits_long`` (240,000 cycles)
     - 16
     - 1 to 24
     - 900 to 904, mean 902.1
     - 902 to 906, mean 903.8
   * - ``dirty25_any_order``
     - 8
     - 1 to 24
     - 902 to 922, mean 910.9
     - 900 to 922, mean 910.8
   * - ``dirty25``, ``dirty25_even``
     - 8
     - 1 to 12
     - 952 to 957, 955 to 962
     - 951 to 957, 955 to 961
   * - ``dirty25``, ``dirty25_even``
     - 4 (built)
     - 1 to 4
     - 882 to 890, 887 to 891
     - 883 to 889, 888 to 891

The sign-off command's bench (16 of 16), coverage (3 of 3) and mutants (2 of 2, one survivor in the clock and reset
unit, as on main) pass on each form of the change.

A work copy of the bench (``runs/44-bench-counts.patch``) that adds up the slots in use in the window (Little's law: hold = mean slots in use / rows
per cycle) and the interval from each answer's transfer to its read's, seeds 1 to 6 at depth 8: on 0d75068 the slots
are held 283.2 core cycles on average (255.9 in use, 0.904 rows per cycle) and a clean answer's read follows it by
7.8 core cycles (a dirty one's by 9.2); with the patch, 282.9 cycles and 6.8 (8.0). A core cycle less from answer to
read takes 0.3 cycles off the hold, because most of the rows that hold the slots wait behind a busy response lane at
their slice, which their read reaches no sooner, and the probe plus slice mean rises by 0.2 ns with the rate.

The change in the layout
------------------------

``make place NUM_CORES=8`` in an empty build folder of a clone with the change (setup at SS on placement parasitics,
ideal clocks, after the placement's setup repair; main's RTL of 0d75068 reads -39.0 ps on 122 core_clk endpoints and
-21.7 ps on core_clk to slice_clk, run 42):

.. list-table::
   :header-rows: 1

   * - Form
     - core_clk
     - core_clk to slice_clk
     - slice_clk to core_clk
   * - answer path only, channel picked in the push logic
     - -81.5 ps, 1,788 endpoints
     - -94.0 ps, 1,403 endpoints
     - -50.3 ps, 27 endpoints
   * - answer path only, each channel's room from registers
     - -48.5 ps, 994 endpoints
     - -61.0 ps, 1,099 endpoints
     - +5.5 ps
   * - the whole patch (free entries written ahead)
     - -56.1 ps, 1,007 endpoints
     - -59.6 ps, 1,367 endpoints
     - -40.5 ps, 79 endpoints (slice reset copy to the slot table)

In these three forms every failing core_clk and core_clk to slice_clk path starts at the tracker macro's output (239.8 ps at SS with the derate, then about
93 ps of wire to the first buffer from the north band): into the slice request ports' write data flops, whose load
enable is the push (the interface specification holds a request port's outputs while its valid is low), into the
queue entries, into the event counters through the held release of a dirty answer's entry, and into the descriptor
unit's count of entries in use.

A fourth form (``runs/44-answer-push-late-release.patch``, on top of the whole patch) releases a processed answer's
tracker entry a cycle later, from a register, so that the free list, the count of entries in use and the event
counters no longer wait for the tracker word; an ack for an entry whose late release is pending is stale. The bench
(16 of 16), coverage (3 of 3) and mutants (2 of 2, the same one survivor) pass on it. Its throughput (work harness, seeds 1 to 24): ``latency_limits`` 899 to 907 at depth 8
(seed 13 reads 899 at 220.1 ns, outside the conditions, and seed 15 899 at 219.7 ns) and 900 to 908 at depth 16;
``latency_limits_long`` 901 to 906 at depth 8 and 902 to 906 at depth 16. A change of one cycle in when an entry
comes free moved the misses from depth 16 to depth 8: which seeds fall under 900 or over 220 ns shifts with any
change of the block's cycle timing, while the spread stays.

Placed the same way (``make place NUM_CORES=8``, empty folder), it reads -35.9 ps on 72 core_clk endpoints (the slot
table's ``next_abort`` from ``read_after``, as on main) and -34.4 ps on 59 core_clk to slice_clk endpoints (into the
request ports' write data, from a clock gate's register and from ``sequence_busy``); slice_clk to core_clk +59.1 ps;
103,476 cells. No failing path starts at the tracker macro. Main's RTL reads -39.0 ps (122 endpoints) and -21.7 ps.
Its clock tree, route and sign-off have not run.

The placement's timing report (``build/flow/reports/place_timing.txt`` of that clone), its summary:

.. code-block:: text

   clock pair            endpoints failing   WNS ps      TNS ps
   core_clk  -> core_clk     75196       72      -35.9      -441.7
   core_clk  -> slice_clk     4534       59      -34.4      -631.1
   core_clk  -> cfg_clk        102        0      161.2         0.0
   slice_clk -> core_clk     10060        0       59.1         0.0
   slice_clk -> slice_clk     7438        0      491.0         0.0
   slice_clk -> cfg_clk          1        0     1407.4         0.0
   cfg_clk   -> core_clk       352        0      137.1         0.0
   cfg_clk   -> cfg_clk        172        0     1016.1         0.0

The placed design is ``doc/placed_run44.png`` (the placement stage's ``placed.png`` of that clone, scaled to 420
pixels wide with ``magick -resize 420x -colors 64``): the reorder columns, the tracker in the north band and the
keep-out in the north-east corner, as on main.

Reading
-------

The answer path's change with the late release places about as well as main and meets 900 over 240,000 cycles on
every seed at both depths, but over 60,000 cycles two seeds at depth 8 still miss, one of them outside the
conditions; without the late release depth 8 passes and depth 16 misses one seed. The sweep shows why the test answers so little to the block: its partners' queues are
part of the latency it holds just under 220 ns, so the rows that the block gains come back as latency, and the seeds
with the longest queues are both the slowest and the nearest the limit. At depth 16 after the change, seed 12 reads
898 at 219.8 ns and seed 7 reads 901 just under 220 ns, and at the slope that the change shows (1.5 rows per kcycle for
0.2 ns on the mean of 24 seeds), two more rows on seed 12 would take it to about 220.1 ns, outside the conditions. Over 240,000 cycles (``latency_limits_long``)
the seeds lie closer, but not all above 900 on main (898 to 903 at depth 8); with the change every seed reads 901 or
more at both depths.

Seeds 13 to 24 of ``latency_limits_long`` at depth 8 had not been run before: seeds 18 and 21 miss. ``make
throughput-depth8`` and ``make throughput-depth16`` now run ``latency_limits_long`` on seeds 1 to 24, and the miss is
listed in ``signoff/pending``.
