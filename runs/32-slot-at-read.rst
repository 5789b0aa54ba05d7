32: reorder slots taken when the read is sent
=============================================

Run 31 found that ``latency_limits`` needs 10 to 12 core cycles out of each slot's loop, more than the block's
slice-rate ports allow, as long as a slot is held from the line request to the read from the reorder buffer. These
RTL simulations measure the one route that it named: each row keeps the slot number that its line request gives it
(row sequence modulo 256), but the slot table takes the slot only when the row's read leaves its slice request queue,
so the probe round trip (about 125 core cycles) is out of every slot's hold. The RTL is e5a0aa8 and b72be37 on the
branch ``slot-at-read`` (head 21c7aeb, with the slot window model), not on main, whose RTL is still that of 573806c.
No synthesis, layout or gate-level simulation was run.

Scheme
------

A row's read waits at the head of its channel's request queue until the row lies within 256 of the oldest row not read
from the reorder buffer (row sequences of nine bits, so the difference is unambiguous). Write-back beats never wait, and
each channel's requests stay in answer order, so a later write-back of a line can't pass a held read of it. That order
alone would deadlock: a held read can stand ahead of the read of a row that it waits for. A probe for row N is
therefore offered only while N is within 256 of the oldest row not yet answered, taken from a bitmap of answered rows
that answer stage 2 marks, with a pointer. Every row that a held read waits for has then been answered before that
read's probe, so its read was queued ahead on every channel, and the oldest row's read never waits.

The tile and last flag of a row go through an 8-row queue into the slot table once the slot is free of the row 256
before. The slot table sets the in-use and waiting bits from up to four claims per cycle, one slice cycle after the
port takes each read. A slice flush no longer marks slots: every row up to a pointer (``abort_end``), set to the line
request pointer while the flush lasts and past each aborted line request after it, is delivered as aborted whatever its
slot holds. With that, every part of the flush that the interface specification states is kept.

Below 256, ``SLOT_LIMIT`` still bounds the rows given a slot number and not yet read, so no read ever waits and the
register behaves as before. At 256, its reset value, the rows may run 8 beyond the slots, so ``STATUS`` [16:8] can
read up to 264. ``PROBE_LIMIT`` keeps its meaning, but a probe can now wait in the probe queue for the window, so an
entry can be in use longer than three or four cycles before its probe.

Head blocking
-------------

Reads of rows beyond the slots hold their queue heads and every request queued behind them. With 64 rows allowed
beyond the slots, ``latency_limits`` rose to 940 to 947 but ``dirty25`` fell to 561 to 575 (ack lanes held on 8,129
slice cycles of 30,000, 312 rows owed on average), and the bench's ``peak`` test, whose slices hold back all data,
found the read of row 252 never sent. The depth of the row queue was measured at seeds 1 to 4, depth 8:

.. list-table::
   :header-rows: 1

   * - Rows beyond the slots
     - ``latency_limits``
     - partners, probe plus slice (limit 220 ns)
     - ``dirty25``
     - ``dirty25_any_order``
   * - 4 (seeds 1, 2)
     - 891, 891
     - not read
     - 942, 942
     - 889, 883
   * - 8
     - 901 to 902
     - 218.5 to 218.8 ns
     - 938 to 945
     - 887 to 896
   * - 16
     - 911 to 914
     - 220.2 to 220.4 ns
     - 934 to 944
     - 881 to 887
   * - 32
     - 926 to 930
     - 223.4 to 224.6 ns
     - 888 to 894
     - 855 to 864
   * - 64
     - 940 to 947
     - 233.4 to 234.7 ns
     - 561 to 575
     - 744 to 761

``latency_limits`` counts the slices' response-lane queueing as partner latency, and the lanes are 90 to 96% busy, so
above about 902 rows per kcycle its partners leave the test's 220 ns condition and the test fails, whatever the block
does. The row queue is 8 rows.

Even at 8 rows, ``peak`` failed on e5a0aa8. In b72be37 the probe unit offers a row beyond the slots only while a row
has been read from the reorder buffer within the last 64 core cycles. While a slice withholds the oldest row's data,
no such row is probed, and every row with a slot gets its read. Gating on the oldest row's data being present instead
gave 886 to 893 in ``latency_limits`` at any row queue depth. Idle limits of 16, 32 and 64 cycles gave the same
``latency_limits`` figures. ``dirty25_any_order`` read 876 to 891, 877 to 885 and 883 to 902 with them, within the
seeds' spread.

Results
-------

``python3 scripts/workload_depth.py --depth 8 --seeds 1 2 3 4 --tests latency_limits,dirty25_any_order,dirty25,workload``
and ``--depth 16 --tests latency_limits,dirty25_any_order``, RTL of b72be37:

.. list-table::
   :header-rows: 1

   * - Test
     - Depth
     - 573806c
     - b72be37, seeds 1 to 4
   * - ``latency_limits``
     - 8
     - 886 to 890
     - 901, 902, 902, 901 (partners 218.5 to 218.8 ns)
   * - ``dirty25_any_order``
     - 8
     - 881 to 893
     - 883, 885, 884, 902
   * - ``dirty25``
     - 8
     - 940 to 947
     - 938, 944, 943, 945
   * - ``dirty25_even``
     - 8
     - 949 to 952
     - 953, 955, 954, 948 (``make throughput-depth8``)
   * - ``workload``
     - 8
     - 907 to 914 at depth 4
     - 921, 920, 918, 921
   * - ``latency_limits``
     - 16
     - 888 to 889
     - 897, 902, 903, 897 (partners 218.6 to 219.2 ns)
   * - ``dirty25_any_order``
     - 16
     - 906 to 914
     - 924, 918, 905, 918

The bench at the built depth (``signoff run signoff/tsp.toml --only lock,design,bench -j 4``) passes 16 of 16 (workload
918, pitch65 958, pitch256 952, all-dirty 250). ``make function SIGNOFF_CORES=4`` passes bench, coverage (3 of 3) and
mutants (2 of 2), with two survivors noted, one of them new: ``claim_hit[215]`` inverted in the slot table, which leaves
slot 215 waiting at all times and goes unseen, since no test sends a stale beat with tag 215.
The four-state check on the RTL (``scripts/four_state.py``) passes, and ``python3 -m pytest -q model`` passes 88. On the branch,
``latency_limits`` at depth 8 meets the goal and its row in ``signoff/pending`` goes; the rows for depth 16 and for
``dirty25_any_order`` at depth 8 stay. On main every row stands.

Cost
----

Flops counted by yosys (slang front end, generic mapping) on each changed module, before and after:

.. list-table::
   :header-rows: 1

   * - Module
     - Flops before
     - After
     - Change
   * - ``tsp_slot_table``
     - 3,361
     - 3,222
     - -139 (256 abort bits out, row queue 72, pointers and window 45 in)
   * - ``tsp_probe``
     - 4,205
     - 4,556
     - +351 (answered bitmap 256, probe queue sequence 72, pointers 23)
   * - ``tsp_slice_queue``, each of four, depth 4
     - 1,383
     - 1,414
     - +31 (window copy 18, claim 9, sequence bit per entry)

That is 336 flops more at depth 4 and 352 at depth 8, about 1.2% of the block's flops. The same modules grew by about
3,400 generic gates, most of them the answered bitmap's set and clear decoders and the four claim decoders of the slot
table. Mapped to ASAP7 that is an estimate of 2,000 to 3,500 cells, and the starting utilization would rise from 54.18%
to about 55.2%, inside the floorplan check's 1.5 points. The tracker's spare bit 57 carries the ninth sequence bit.

Timing, estimated from the logic and not run: the longest new path is each slice queue's head to its request port. It
is the queue's read pointer, the row mux, a 9-bit subtract and compare against the window, then the port's valid flop
and the clock-gate enable of its 344 payload flops, about 0.5 ns of the 862 ps. The probe offer path has two 9-bit
subtracts (window and slots) before the snoop port's enables, about 0.45 ns. The claims cross the die from the east
queues to the slot table's 256 entries in one cycle (about 0.45 ns with the decoders' fanout). The read window and the
window-movement flag are registered at both ends. If the port path misses, the head's window test can be made in the
cycle after each pop, since the port samples it only at the next slice edge.

Not done
--------

The slot window model (``proto/tsp_slot_window.m``, ``make -C proto window``) checks the two windows and the gate on
rows beyond the slots for deadlock and slot reuse at 6 rows, 2 slots, 2 rows beyond and 2 channels (3,915,866
states, no error). Without the probe window it deadlocks, and without the read window a slot is reused. The pipeline
model (``proto/tsp_probe_pipeline.m``) does not have the windows yet. No synthesis of the block, timing or gate-level
simulation was run. The interface specification, the plan and the design review table are unchanged.
The change alters the architecture and needs its review.
