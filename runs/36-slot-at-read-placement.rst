36: the slot-at-read RTL through placement
==========================================

Run 32's RTL takes a reorder slot's storage when the row's read is sent, and the branch ``slot-at-read`` carries it with
the corrected ``latency_limits`` test. Its new paths had only been estimated from the logic, at about 0.5 ns of the
862 ps core cycle for a slice queue's head to its request port and about 0.45 ns for the probe offer and for the slot
claims. This run takes the branch's RTL through synthesis, floorplan, global placement and detailed placement with the
flow's timing repair, to judge whether it is worth a full layout. The built queue depth is 4, as in run 30.

How the run was made
--------------------

``make place NUM_CORES=4`` in an empty ``build/flow`` on a clean tree at 466e2d0, 03:18:43 to 03:38:17 (19 min 34 s):
synthesis 2 min 32 s, floorplan to power grid 13 s, global placement 13 min 36 s, scan stitching 6 s, and detailed
placement with its repair and reports 3 min 7 s. Run 30 used 8 threads, and the flow gives the same databases at 4 and
8 up to the global route. The paths beyond the stage's own report come from an OpenROAD session on ``placed.odb`` that
reads it as ``flow/place.tcl`` does (the slow libraries, ``flow/tsp_flow.sdc``, placement parasitics) and is not in the
tree. The same session on ``stitched.odb`` gives the figures before the stage's buffering and repair.

Results
-------

Synthesis gives the netlist that CI's floorplan flow had read on this branch, the same cells with other source line
numbers:

.. code-block:: text

   cells 97476, SLVT 7880 (8.1%)
   cells 17169.7 um2, macros 6781.6 um2, utilization 55.02%

``repair_timing`` found 4,502 endpoints with setup violations and ended with none. Detailed placement and mirroring
then left two, both from core_clk into slice_clk (``build/flow/reports/place_timing.txt``):

.. code-block:: text

   clock pair            endpoints failing   WNS ps      TNS ps
   core_clk  -> core_clk     76896        0        1.1         0.0
   core_clk  -> slice_clk     4534        2       -0.5        -0.6
   core_clk  -> cfg_clk        102        0      161.6         0.0
   slice_clk -> core_clk     10970        0       12.1         0.0
   slice_clk -> slice_clk     6062        0      463.3         0.0
   slice_clk -> cfg_clk          1        0     1464.7         0.0
   cfg_clk   -> core_clk       351        0       57.2         0.0
   cfg_clk   -> cfg_clk        172        0     1153.9         0.0
   cells 103100, area 17861.2 um2, SLVT 3704 (3.6%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30 (573806c, main)
     - Run 36 (466e2d0, slot-at-read)
   * - synthesized cells
     - 94,700
     - 97,476
   * - cell area at scan size
     - 16,803 um2
     - 17,169.7 um2
   * - starting utilization (54% +- 1.5)
     - 54.18%
     - 55.02%
   * - placed cells
     - 100,681
     - 103,100
   * - placed cell area
     - 17,524 um2
     - 17,861.2 um2
   * - setup WNS at SS, placement parasitics
     - -0.7 ps
     - -0.5 ps
   * - setup TNS at SS, placement parasitics
     - not recorded
     - -0.6 ps
   * - failing setup endpoints
     - 4, core_clk
     - 2, core_clk to slice_clk

Worst paths
-----------

The ten worst endpoints at SS, one path each:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
     - Logic
   * - -0.5
     - ``_155881_``
     - ``slc3_req_wdata[219]``
     - channel 3's queue head into its request port
   * - -0.1
     - ``_155888_``
     - ``slc1_req_wdata[145]``
     - channel 1's queue head into its request port
   * - +1.1 (four)
     - ``u_probe.sequence_busy``
     - ``g_channel[3].u_queue.entry[0]`` to ``entry[3]``, bit 163
     - write-back data pushed into channel 3's queue
   * - +1.6 (two)
     - ``read_ptr[1]``
     - ``u_rob.head_index[2]`` and ``[1]``
     - the head's row index counter
   * - +1.8
     - ``_155881_``
     - ``slc3_req_wdata[218]``
     - channel 3's queue head into its request port
   * - +1.9
     - ``u_rob.u_delivery.read_valid``
     - ``u_rob.u_delivery.check_syndrome[59]``
     - ECC stage 1

None of these ten is logic that slot-at-read added. ``_155881_`` and ``_155888_`` are flops that synthesis built and
left unnamed. Their inputs are the queue's ``read_index``, ``loaded`` and the slice phase, and each drives a select of
the head's entry mux, so they hold the head's read address. The failing paths run from that select through the mux into
the port's write data, which main has as well. On this branch the same select nets also carry the ninth row bit, the
head's window compare and the channel's eight ``claim_slot`` flops, 357 endpoint cells in all behind each flop. Bit 163
of a queue entry is write data, and the head index counter and ECC stage 1 are unchanged.

The new logic meets timing. Its worst paths, with the slack that the same session reads on the global placement's
database before the stage's buffering and repair:

.. list-table::
   :header-rows: 1

   * - Path
     - Placed (ps)
     - Before the stage's repair (ps)
   * - probe queue's read pointer, entry mux and window subtract, clock gate of probe lane 1's port flops (``_155831_``)
     - +3.3
     - +66.6
   * - the same into lane 0's gate (``_155830_``)
     - +4.6
     - +68.4
   * - channel 2's read index, head's window compare, clock gate of its 344 request port flops (``_155828_``)
     - +9.0
     - +105.1
   * - ``u_probe.answer_ptr[0]`` through the answered bitmap's mux to ``u_probe.answered[65]``
     - +12.3
     - +52.8
   * - probe lane 1's valid flop (``u_snoop_port.probe_valid[1]``)
     - +14.3
     - +79.2
   * - ``read_ptr[4]`` through the row queue's load to the gate of slot 81's row fields
     - +29.6
     - not read
   * - ``u_descriptor.room_slot``, counted from ``table_ptr``
     - +30.6
     - not read
   * - channel 2's head window into its port valid flop
     - +33.3
     - +129.4
   * - ``g_channel[3].u_queue.claim`` to the slot table's ``waiting[85]``
     - +195.7
     - not read

Once placed, the probe window and the queue head window arrive about 780 ps after the launching edge, far later than
the estimates. On the global placement they had 53 to 129 ps to spare. The stage's fan-out repair, to the flow's limit
of 32 loads, then put three levels of buffers on each read pointer's net (channel 2's read index drove 17 loads directly
before it), which took most of that. Setup repair only works on paths below zero, so it left them just above zero, like
the rest of the worst paths.

Throughput figures of the branch
--------------------------------

These are the corrected ``latency_limits`` figures that the plan's Throughput section gives for slots taken at the
read, from ``python3 scripts/workload_depth.py --depth 8 --seeds 1 2 3 4 5 6 --tests latency_limits,dirty25_any_order``
and ``--depth 16 --seeds 1 2 3 4 5 6 --tests latency_limits`` at 2a009d7. The RTL of 466e2d0 differs from it only in
comments. Every seed reads a probe round trip of 106.9 ns.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``latency_limits``, depth 8 (probe plus slice)
     - ``latency_limits``, depth 16 (probe plus slice)
     - ``dirty25_any_order``, depth 8
   * - 1
     - 906 (219.9 ns)
     - 907 (219.6 ns)
     - 883
   * - 2
     - 903 (220.1 ns)
     - 903 (219.8 ns)
     - 885
   * - 3
     - 902 (220.1 ns)
     - 902 (220.1 ns)
     - 884
   * - 4
     - 906 (219.5 ns)
     - 901 (220.1 ns)
     - 902
   * - 5
     - 901 (220.1 ns)
     - 904 (219.8 ns)
     - 891
   * - 6
     - 907 (219.6 ns)
     - 906 (219.7 ns)
     - 886

A seed whose probe plus slice mean exceeds 220 ns is outside the condition of the figure, and the test fails it on that
condition. That leaves seeds 1, 4 and 6 at depth 8 (906, 906 and 907) and seeds 1, 2, 5 and 6 at depth 16 (907, 903,
904 and 906). ``dirty25_any_order`` stays under 900 on five seeds of six, as it does on main (881 to 893 on seeds 1
to 4).

Not run or not checked
----------------------

No clock tree, routing or extraction was run, and hold was not measured. Before the tree the flow's report lists data
slew over 320 ps at SS on the 16 ``scan_out`` gates, the ``test_mode`` net's loads and one data pin (by 0.02 ps), and
two nets at 34 loads against the flow's fan-out limit of 32. Run 30 has no such list to compare with. No gate-level
simulation, equivalence check or sign-off item was run. Nor was ``make report-placed``, which reads the database with
the tree's port budgets. Run 30 went from -0.7 ps at placement to -94.4 ps at the global route before its repair, so
these figures show that the RTL places like main's and no more.

Review of the change
--------------------

The change was reviewed against the requirements and the branch's plan and interface specification by working cases
by hand through the documents and the RTL. No simulation was run for the review. It found:

.. list-table::
   :header-rows: 1

   * - Case
     - Severity
     - Finding
   * - ``latency_limits`` traffic at 25% dirty lines, engine holding ``eng_row_ready`` low
     - high
     - Rows up to 8 beyond the slots are probed for about 65 cycles after the stall begins. Their reads then wait at
       their channel heads for rows that the engine has not taken, every request and write beat behind them waits, a
       full channel queue stops the answer path, and ``snp_ack_ready`` and beat 0's ``snp_data_ready`` fall. A
       dirty line's write-back then stays in the block for the whole stall, and the cache's fills of that line wait
       on the engine, which no clause of the interface specification allows. On main the same stall ends with every
       write-back sent and every ack taken.
   * - ``dirty25_any_order``
     - high
     - The gain is at most 8 rows in flight. While the oldest unread row's answer is late, the probe window ends at
       the row where main's slot limit ends, so a late answer holds the block as before. The test reads 883 to 902.
   * - ``latency_limits`` at the condition's edge
     - medium
     - Five of twelve runs leave the 220 ns condition and the seven inside it read 903 to 907, about one core cycle
       of the loop from 900.
   * - rows beyond the slots at ``SLOT_LIMIT`` 256
     - medium
     - Such a row gets a number at its line request, not a slot, where the requirements have the descriptor unit give
       each line request a reorder slot in delivery order.
   * - ``SLOT_LIMIT`` and STATUS
     - low
     - At the reset value of 256 STATUS reads up to 264 rows, no setting bounds the rows at 256 to 263, and a write
       from 256 to 255 leaves reads waiting until the rows numbered under the old limit are read.
   * - slot window model
     - low
     - The model pushes a dirty answer's write-back and read in one step and reads rows without an engine credit, so
       it cannot show the first finding.

Two rows 256 apart on one slot, with and without a write-back of the line between them, answers for one line, the
oldest row's read, a slice reset with rows beyond the slots, ``SLOT_LIMIT`` of 1 and 255 in traffic, the error capture
and the counters were worked through without a fault. The review did not check the built depth, a configuration reset
during held reads, or hold timing. With the first two findings open the change is not laid out.

The branch's RTL, bench and model changes are kept as ``runs/36-slot-at-read.patch``, made by ``git diff 677d5a0
466e2d0 -- rtl tb proto``. It applies to 677d5a0 with ``git apply``.
