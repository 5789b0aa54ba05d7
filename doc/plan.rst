Columbine-TSP implementation plan
=================================

Columbine-TSP is the tile streaming port that sits beside the shared cache in each core cluster of the server processor. Each of the 16 clusters places one copy. The matrix engine hands the port tile descriptors. The port splits each tile into 64-byte line requests, probes the private caches for every line, reads the line from its home cache slice over one of four slice channels, reorders the returning lines and delivers one 512-bit row per core cycle to the engine, in descriptor order, after SEC-DED check and correction. Rows do not pass through the cores' L1 caches.

The block is one flat level, ``tsp`` (top module ``tsp_top``), in ASAP7 at 1.125 GHz, with 19 SRAM macros and about 50,000 placed cells. What is seen at its ports and registers is specified in the interface specification (``doc/interface.rst``), which is the reference for verification. This document gives the structure behind it, with the main sizes and margins derived.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Contents
   * - core_clk
     - port ``core_clk``, from the cluster tree
     - 888.9 ps
     - descriptor unit, probe unit and tracker, slice request queues, gather, reorder buffer, delivery, error status and counters
   * - slice_clk
     - divide-by-2 of core_clk on the block
     - 1777.8 ps
     - slice channel and snoop channel interface flops
   * - cfg_clk
     - divide-by-4 of core_clk on the block
     - 3555.6 ps
     - APB interface flops, control and limit registers
   * - scan_clk
     - port ``scan_clk``, from the test controller
     - 10 ns
     - every flop, in shift mode only

The dividers are two integrated clock gates (ICGx1 behind ``tsp_clock_gate``) at the root of core_clk. Their enables come from a two-bit phase counter, so each divided rising edge is a core rising edge, and each divided clock is high for one core high phase (a duty cycle of 25% for slice_clk and 12.5% for cfg_clk). The SDC defines them as generated clocks on the gate outputs with ``-edges {1 2 5}`` and ``{1 2 9}``.

All paths among core_clk, slice_clk and cfg_clk are timed as synchronous paths. There is no false path or clock group among them. A core-to-slice path is captured at the next core edge, which the timer takes as the most restrictive relation, so it is timed at one core period, as is a slice-to-core path. Core logic changes what it sends to slice or cfg flops only in the core cycle that ends on a divided edge, and it reads what those flops hold only in the core cycle that starts on one. The core-domain signals ``slice_first`` and ``cfg_first`` (the registers behind ``div_slice_phase`` and ``div_cfg_phase``) mark those cycles. No multicycle path is needed.

Only ``div_sync`` clears the phase counter, and only while both divided domains are in reset, so a phase change can never shorten a divided cycle. No reset touches the counter. A ``div_sync`` given during power-up reset therefore sets the phase from which slice_clk starts when the reset ends. The interface specification gives the sequence. A slice output launched on the wrong parity would leave 1777.8 - 888.9 - 850 = 39 ps, and a snoop output -11 ps, which is why the phase is fixed by ``div_sync`` and not by the release of reset.

In shift mode a clock mux at the root selects scan_clk, and the divider gates and every functional clock gate are held open by their test enable, so every flop shifts on scan_clk.

Clock tree
~~~~~~~~~~

The clock tree is built from the root mux output and the two divider gates. Targets, at every corner:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Target
   * - insertion delay to core_clk sinks
     - at most 350 ps
   * - insertion delay to slice_clk and cfg_clk sinks
     - at most 420 ps
   * - skew within each domain
     - at most 80 ps
   * - skew between core_clk and slice_clk registers on each crossing path
     - at most 80 ps

Hold at the fast corner is the main risk on the crossing paths, because a slice flop and a core flop clocked by aligned edges sit on trees that differ by the divider gate. Insertion delay is the other constraint: at 350 ps for core_clk at SS it leaves room for about nine stages of 30 to 40 ps each from the pin to the register. The first tree (the tree builder's, rebalanced to the gated groups' mean) reached 667.5 ps and 124.8 ps of core_clk skew at SS (run 11), for four reasons, each read from its paths: the ``core_clk`` port's BUFx2 driver (the SDC's) drove a 25.7 fF net from the pin to the root mux, which cost 113 ps and a 205 ps slew into the mux; the 490 functional clock gates of the synthesized netlist each clocked every register of one enable, up to 584 of them spread over half the die, so the tree had four levels below a gate and five above it; every level was LVT; and the padding brought every group to the latest group's mean.

The tree is therefore built to a budget at SS:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Budget at SS
     - Run 14, SS, placement parasitics
     - Run 26, SS, the tree stage's estimate, one corner
   * - port driver (SDC) and root mux
     - BUFx2 into a net of a few fF, AO22x2 (SLVT since run 26) beside the pin
     - 70 ps
     - 46 ps
     - 29.2 ps (44.0 with the RVT mux)
   * - root driver
     - BUFx16f, SLVT
     - 25 ps
     - 28 ps
     - 26.5 ps
   * - trunk to the gates, with its wire from the south edge to the die's middle
     - four or five levels of SLVT buffers on M5 to M7 at double spacing
     - 150 ps
     - 232 ps (72 ps for the first level, which drives 130 um of wire)
     - 232 ps on a median path (76 ps from the root driver to the first tree buffer's output, with a repeater
       halfway, as without it)
   * - divider gate, for slice and cfg registers
     - ICGx2, SLVT, beside the root mux, with a BUFx16f
     - 45 ps
     - 45 ps
     - not read
   * - functional clock gate
     - ICGx2 to ICGx8DC, SLVT, at its registers' centre, driving them directly
     - 35 ps
     - 21 ps, and 40 ps for the tree builder's two levels below it, since removed
     - 32.5 ps on a median path (ICGx8DC, 34 registers)
   * - total to a gated core register
     -
     - 280 ps
     - 367 ps
     - mean 321.3 ps, maximum 344.5 ps

The ``core_clk`` and ``scan_clk`` pins sit on the south edge just east of bank 1, under the registers' centre, with the root mux beside them. Every functional clock gate is cloned until each copy clocks at most 32 registers within 40 um (half perimeter), each copy sits at its registers' centre, and it drives its registers itself, sized for them (ICGx2 up to 8, ICGx3 up to 12, ICGx5 up to 16, ICGx8DC above), so that each copy's load and leaf wire keep its registers' clock pins within 60 ps at TT. ICGx2 to ICGx5 load their clock input alike (2.35 fF), ICGx8DC with 6.4 fF. All clock buffers and gates are SLVT, a few thousand cells, which leaves the SLVT share far below its limit of 28%. The trunk's wire from the south edge is the largest single stage, and the trunk levels grow on global-route parasitics (run 15), which is where the remaining insertion delay lies.

The divider gates stay beside the root mux, where the trunk starts. The slice gate is split into copies by region of the die, each clocking at most 160 sinks within 120 um, all beside the root mux, each with a BUFx16f and a tree of its own. Each copy's BUFx16f drove one wire of up to 282 um to the head of its region's tree, and the far end of the longest read 340.4 ps of slew at SS in run 23 against 320, so a trunk net whose farthest load lies more than 100 um from its driver gets a chain of BUFx16f repeaters spaced on the line to its loads' centre, off the macros (``TRUNK_REPEATER_SPAN``); the padding below then brings each region's latency back to its target. One slice tree over the east edge and the north band had 180.8 ps of skew at SS (run 14); copies hung on the core tree's taps instead were tried, and put the slice registers 54 ps later than the gated core registers (run 14), so that every group would be padded to about 420 ps.

The tree builder makes the trunk and the trees of the divider gates. Its own latency padding treats the divider gates as shallow sinks and puts up to 35 buffers (700 ps at the slow corner) ahead of them, so the flow removes every buffer of that padding and balances by hand. The registers are sorted by the gate at the root of their branch (the root mux, each slice gate copy, the cfg gate) and by whether a functional gate follows. The gated core registers' mean latency at SS is the target. A chain of delay buffers is built ahead of the free core registers' trees and ahead of the cfg gate until their mean is within 8 ps of the target; for the free core registers a level that takes their mean over the target is taken out again (run 26's first tree padded them to 351.1 ps against a gated mean of 337.7, and they and the SRAMs on their tree were the latest core_clk sinks), and ahead of each slice gate copy until its registers' mean is within 8 ps of the mean of the core registers around them (within 10 um of their bounding box), because those are the other ends of its crossings. The trunk of the tree (every net between clock buffers) uses M5 to M7 with a double-spacing rule. Leaf nets, from the last buffer or gate to the register pins, stay on the signal layers, because a stack of vias from M5 at each of the 28,800 register pins would block M2 to M4 around every flop.

SRAM clock pins are taken off the macro tree before the tree is built and are hung on the register tree afterwards: of the eight buffers nearest the pin that clock core_clk registers directly, on the one whose registers' mean arrival is nearest the balance target. Each SRAM clock pin gets a buffer of its own (BUFx12f, SLVT) at the pin, on the net above that leaf; a pin that still ends later than the target moves its buffer one level up the tree where the arrivals there predict a pin nearer the target. The buffer, its wire and the 25 fF pin come about 45 ps after the parent net's edge, so through run 25 the SRAM pins were the latest core_clk sinks (377.5 ps at SS on run 25's route); a buffer beside the leaf buffer, driving the wire to the pin, was tried on run 26's placement and read the same (361 to 388 ps against 361 to 385 at the pin). Only buffers reached from the root mux through buffers alone are candidates, and the tree stage traces every macro clock pin back to the root mux and stops on any clock gate in the way (``make clock-trace-faults`` shows it stopping on a macro moved below a gate). A macro below a functional gate would get no edge when only its read is enabled, and ECC stage 1 would take another slot's codeword as valid.

Timing is repaired after the tree with the constraints read again, so that port budgets count from the registers' mean clock arrival, in three sessions. In these repairs and in those on the global route, the cells and nets in the fan-in of every functional clock gate's enable carry a late derate of 1.12 instead of 1.05, because the route's extraction reads those repeated nets about 10% slower than the placement and global-route estimates; the ECO and sign-off keep 1.05. With both corners loaded a divided clock's latency at the fast corner takes the slow corner's delay up to its gate, so a session that loads both may judge no hold path of a divided clock. (1) With the slow corner alone: a buffer between each ``scan_out`` gate and its pin, slew and capacitance repair with ``test_mode`` freed from its case value (the resizer repairs no net under case analysis, and the scan-enable net to the gate copies, made by the tree stage, reached 563.9 ps at SS on run 21's route with no repair after it), setup repair, and hold repair at SS. (2) With both corners: hold repair on every path that neither starts nor ends on slice_clk or cfg_clk, whose hold is set false in that session alone, so that the repair sees setup at SS while it adds delay. Through run 21 hold was repaired with the fast corner alone, which sees no setup at SS: each of run 21's ten worst setup paths at SS (-120.9 ps) held one HB4xp67 (143 ps at SS) that it had placed. (3) With the fast corner alone: hold repair on the paths that start or end on slice_clk or cfg_clk (core_clk to core_clk hold is set false in that session alone). That session sees no SS either, and on run 22's tree its cells took the slice request write data registers to -115.7 ps of setup at SS at global route; since commit a0b5bd5 the second session lists every net whose driver has less than 150 ps of setup slack at SS, and the third keeps its cells off them (dont_touch in that session alone), which gave -68.6 ps on the same tree. The list is not updated as cells go in, so two cells can still land on one path (runs/22); run 22's sign-off predates the list. The setup margin is 10 ps. The hold margin after the tree is 25 ps, since with 5 ps run 21's route missed hold by up to 20.2 ps at FF and 21.4 ps at SS, on slice-domain gather and snoop data registers and scan inputs; in run 12, 15 ps had found 28,500 endpoints within the margin on the old floorplan and stopped at the limit of 20% new cells, so the buffer count of run 22 is the figure to read. Hold repair may use the platform's hold buffer HB4xp67 (RVT), which its dont-use list bars with every cell of fractional drive: at FF it gives about 34 ps, against 13 ps for a BUFx2, so an SRAM input that needs about 50 ps of hold takes one or two cells rather than four or five. With it, the repair on run 12's database met hold with 6,810 buffers where it had given up at -61.0 ps after 12,651, and on the new floorplan it needs about 2,100 (runs 14 and 15).

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Synchronizer
     - What the reset alone does
   * - ``rst_core_n``
     - one in each domain, cleared asynchronously, released through two flops of its clock and, in the core and slice domains, one further flop for each region
     - resets the whole block except the divider phase counter
   * - ``rst_slice_n``
     - two slice_clk flops and the regional flop, for assertion and release
     - resets the slice and snoop interface flops, and flushes the core logic behind them
   * - ``rst_cfg_n``
     - two cfg_clk flops, for assertion and release
     - returns the APB, limit and error status registers to their reset values while traffic continues

Every flop except the synchronizers, their regional copies and the phase counter uses a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. ``rst_slice_n`` and ``rst_cfg_n`` reach the logic only on a clock edge of their own domain. If either cleared its synchronizer asynchronously, its assertion would reach running core logic between clock edges, and two flops of one transaction (a row counter and a slot pointer, for example) could take different values. ``rst_core_n`` resets everything, so its asynchronous assertion is harmless.

The core and slice synchronizers each drive one further flop of their clock for every region that they reset (ten on core_clk, thirteen on slice_clk), so that no single flop drives a reset across the die. The copies of a domain share data, clock and asynchronous clear, so they enter and leave reset on the same edge. They add one cycle of their clock to the release, and a synthesis keep attribute holds them apart.

Core logic that depends on a divided domain being out of reset takes that domain's synchronizer output directly, as an ordinary synchronous path, and never through a second synchronizer. The core side therefore never sends into interface flops that are still in reset. ``eng_desc_ready`` stays low until all three domains have left reset.

The slice flush, the partners' obligations at each reset and the aborted rows are specified in the interface specification, section Resets.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - descriptor unit
     - ``tsp_descriptor``
     - core
     - Accepts a descriptor, makes one line request per core cycle with its address, channel hash and reorder slot, and stops at the slot and tracker limits.
   * - probe unit
     - ``tsp_probe``, ``tsp_snoop_port``
     - core, snoop flops on slice
     - Allocates a tracker entry, writes the tracker SRAM and sends the probe, two per slice cycle. Takes acks and dirty beats in acceptance order, reads the tracker and pushes the read, or the two write beats and the read, into the channel's request queue.
   * - slice request queues
     - ``tsp_slice_queue``, ``tsp_req_port``
     - core, port flops on slice
     - One queue of ``SLICE_QUEUE_DEPTH`` request beats per channel, sent at one beat per slice cycle. An empty queue passes the beat being pushed straight to its port flops.
   * - gather and reorder buffer
     - ``tsp_rsp_port``, ``tsp_gather``, ``tsp_rob_write``, ``tsp_rob_bank``, ``tsp_slot_table``
     - capture flops on slice, gather and SRAMs on core
     - Per-channel capture and gathering of two beats into a 576-bit line, three completed lines per channel, bank arbitration and the two banks of nine macros. Two completed lines, the first plan, left the response channels refused on 5 to 10% of slice cycles and the workload at 891 rows per kcycle.
   * - delivery
     - ``tsp_delivery``, ``tsp_ecc_syndrome``, ``tsp_ecc_correct``
     - core
     - Reads the oldest slot, checks and corrects in two cycles, and delivers through an output queue.
   * - registers
     - ``tsp_apb``, ``tsp_status``
     - cfg, core
     - APB access, limits and enable in cfg_clk, error status, first-error capture and counters in core_clk.
   * - clocks and resets
     - ``tsp_clock_reset``
     - core
     - Root scan mux, divider gates, phase counter and reset synchronizers.

Latency of the oldest line
~~~~~~~~~~~~~~~~~~~~~~~~~~

A line's last beat at the east pins must reach the west output within 11 core cycles when it is the oldest. The chain, counted in core edges from the slice edge that starts the beat's slice cycle:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - +2
     - slice capture flop takes the last beat
   * - +3
     - the gather completes the line
   * - +4
     - the bank write register takes the line, and the delivery's read of the head slot, made in the cycle that ends here when a read credit is free, takes the row from that register (the write register is free, because while the oldest line is missing no read is made)
   * - +5
     - ECC stage 1 (syndrome), straight off the bank write register
   * - +6
     - ECC stage 2 (decode and correction)
   * - +7
     - output register, head of the output queue

Seven cycles leave four in hand. The oldest line is never written to its macro, because its slot can belong to the row 256 behind by the time the write would happen. A line that completes while older rows are still missing is written and read as usual, and its row takes the read and ECC stage 1 off the macro outputs.

The macros have no read register, and a write changes a single-port macro's outputs. A row read from a bank exists only on the macro outputs until ECC stage 1 captures it, so the read and ECC stages never stall. ECC stage 2 loads the output register, which drives every ``eng_row_*`` output directly, or, while that register holds a row that is not being taken, a three-row queue behind it from which the register refills. ``eng_row_ready`` only moves rows out of this storage. A read is made only against one of four credits, one for each row of storage. The credit is taken in the cycle in which the read is issued. Its row reaches the output register three cycles later (read, ECC stage 1, ECC stage 2), and when the row is taken in that cycle the credit is counted back in the same cycle and is in the registered credit flag at the next edge. A credit therefore goes round its loop in four cycles, so four credits allow a read in every cycle, and with the reorder buffer full and ``eng_row_ready`` held high a row leaves in every core cycle.

ECC stage 1 has about 700 ps of the 862 ps available at the slow corner (the period less the setup uncertainty): 240 ps of macro clock-to-output with the 10% derate, about 150 ps of route, 45 ps of bank mux, 230 ps of syndrome and 30 ps of setup. The bank mux also selects either bank's write register for a row taken from there, which adds one input level to it.

Throughput
----------

Sustained throughput is 0.9 rows per core cycle, one at peak, stated at ``SLICE_QUEUE_DEPTH`` = 8 for traffic with at most 25% dirty lines.

.. list-table::
   :header-rows: 1

   * - Resource
     - Capacity
     - Rows per core cycle it allows
   * - line requests (descriptor unit)
     - one per core cycle
     - 1.0
   * - probe lanes
     - two per slice cycle
     - 1.0
   * - response beats, four channels
     - one beat per slice cycle per channel, two beats a line
     - 1.0
   * - request beats, four channels
     - one beat per slice cycle per channel; one for a clean line, three for a dirty one
     - 2 / (1 + 2d) for a dirty share d: 0.67 at d = 1
   * - snoop data lane
     - one beat per slice cycle, two beats a dirty line
     - 0.25 / d: 0.25 at d = 1, 2.5 at d = 0.1

By Little's law, 0.9 rows per core cycle over a probe round trip of 110 ns (123.8 core cycles) holds 111 tracker entries, and about 120 with the internal cycles of the probe loop, of the 128 that exist.

A slot is held from the line request until its row is read from the reorder buffer, and a line request can take the slot that a read frees in the cycle of that read. The bench's ``latency_limits`` test sets fixed partner delays just under the stated limits. At depth 8 its means, counted as the interface specification (Engine link) counts them, are 106.9 ns for the probe round trip and 218.8 to 219.6 ns for probe plus slice (246.6 core cycles on average). A slot is then held 283.5 core cycles on average, 36.9 more than the partners' latency:

.. list-table::
   :header-rows: 1

   * - Interval
     - Core cycles
   * - line request to the probe's transfer
     - 2.5
   * - answer's transfer to the read's transfer
     - 7.9
   * - last beat's transfer to the read from the reorder buffer
     - 26.4

The block takes nearly every answer and last beat at the first slice edge that can take it, so the ports add no time to the hold. The last interval is 2 cycles for a lone line (gather, then the bank write register, from which the delivery takes the head's row). The rest is the wait for older rows, whose latencies vary with the queues on the slices' response lanes, and for the rows ahead to be read at one per core cycle. At 0.9 rows per core cycle and the 220 ns limit (247.5 core cycles), 0.9 x (247.5 + 36.9) = 256 slots are needed, all that exist, so at the stated latencies the slots cover about 0.900 rows per core cycle, with every slot in use. The block's own intervals were 3.5, 8.8 and about 4 cycles before the line request was allowed into the cycle of the read, the head's row was taken from the write register and an empty request queue passed its push to the port, with 2.2 cycles between a read and the next line request on its slot, and the hold was then 283.4 cycles. At the higher rate the response lanes queue longer and rows wait longer for older rows, which takes back nearly all of the shorter intervals, and the gain comes from slots that no longer stand idle. The figures are means over seeds 1 to 6 from run 37, in which a work copy of the bench recorded every line request and every read from the reorder buffer (RTL of 79dc622).

Over the test's window of 60,000 core cycles the figure varies by about 8 rows per kcycle from seed to seed, so single seeds fall on either side of 900: 897 to 905 at depth 8 and 897 to 907 at depth 16 over seeds 1 to 24, with 4 and 6 seeds under 900. ``latency_limits_long`` measures the same traffic over 240,000 cycles, where the seeds lie within 5 rows of each other: 898 to 903 at depth 8 and 900 to 904 at depth 16 over seeds 1 to 24 (RTL of 0d75068; seeds 18 and 21 under 900 at depth 8). The slots are the bound, and at the stated latencies they leave no margin.

The test's partners are part of that margin. Each slice queues the reads that find its response lane busy, and that
wait is part of the probe plus slice latency that the test holds just under 220 ns, so the rows that the block moves
faster come back as latency: one slice cycle less of the slices' fixed delay (1.78 ns) gives about 3 rows per kcycle
more and lowers the mean by only 1.3 to 1.5 ns, and within one delay the seeds that read least are those whose means
lie nearest the limit (runs/44). Sending each clean answer's read one slice edge sooner (the tracker word pushed from
the macro's output) takes a core cycle off the answer's interval but 0.3 off the slot's hold, since the rows that
hold the slots wait behind a busy response lane, which their read reaches no sooner; it is not built, since over 60,000 cycles it
still misses on some seeds, which seeds moving with each change of its cycle timing (runs/44).

The answer queue holds 8 answers. Each answer reads the tracker, so answers are processed at one per core cycle at most, and at 25% dirty lines and 0.91 rows per core cycle that is about 93% of the rate once the cycles are counted in which a dirty answer waits for the write-back sequencer or a full request queue. A dirty answer holds its snoop line buffer from its beat 0 until its beat 1 and read are queued, so every answer queued ahead of it holds the buffer longer, and with all four buffers held the data lane closes. At 25% dirty lines the data lane is the busiest (a dirty line takes two of its slice edges, about 90% of them at 0.9 rows per core cycle), while the two ack lanes carry about 67% of what they can. The queue's depth sets which lanes the block holds when answers come faster than it processes them. With 16 answers the data lane was held on about 3% of its slice edges in ``dirty25_any_order``, where the snoop partner offers its ready answers in random order, so the latest answers waited on the busiest lane and held the slots of every row behind them; with 8 the ack lanes are held on about 18% of slice edges and the data lane on about 0.4% (work copies of the bench that counted the holds, runs/42). ``dirty25_any_order`` then reads 902 to 922 rows per kcycle at depth 8 over seeds 1 to 24, where 16 answers gave 887 to 906 over seeds 1 to 12 and 32 answers 880 to 902. More line buffers serve as well (eight buffers with 32 answers: 901 to 921), but each takes 576 flops, and the starting utilization (55.05% at 0d75068, against 54% with 1.5 points allowed) leaves room for about 500.

The response channels have no margin over 1.0, so 0.9 needs the four channels to stay 90% busy. The channel hash spreads rows of random pitch evenly, and keeps every channel within 27% of any 1,024 consecutive rows of pitch 1, 2^k or 2^k plus or minus 1 lines. The mask columns of any four neighbouring address bits have rank 2, so no channel takes more than 8 of the 16 rows of a tile of any power-of-two pitch, and each takes 4 when the tile's four changing address bits carry nothing out. The 1,024-row check reads only the lowest 20 mask columns, and with the rank rule it leaves little room: the worst window of the present masks takes 276 rows (pitch 31) against 276.5 at 27%. The 256 slots absorb the difference between channel latencies.

The workload run counts rows delivered in a window of 100,000 core cycles that opens 2,000 core cycles after the traffic starts. Over the 12,000-cycle window used before, seeds 1 to 8 gave 889 to 917 rows per kcycle at depth 4, which is too wide to judge a 900 goal. With the longer window, every seed lies within 0.5% of the mean at both depths, and the run takes about 1.5 s of simulation. The figures below come from ``python3 scripts/workload_depth.py --depth D --seeds 1 2 3 4 5 6 7 8`` on the frozen RTL of 25e14d3.

.. list-table::
   :header-rows: 1

   * - ``SLICE_QUEUE_DEPTH``
     - Mean of seeds 1 to 8 (rows per kcycle)
     - Lowest
     - Highest
   * - 4 (built)
     - 906.9
     - 903
     - 909
   * - 8 (stated)
     - 910.4
     - 907
     - 914

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Wrapper
     - Organisation
   * - reorder buffer
     - fakeram7_128x64, single port, 16.72 x 21.6 um
     - 18
     - ``tsp_sram_sp128x64``
     - two banks by slot parity; bank row = slot[7:1]; nine macros side by side hold one 576-bit line
   * - tracker
     - fakeregfile_128x64, one read and one write port, 8.36 x 33.6 um
     - 1
     - ``tsp_sram_2p128x64``
     - one entry per tracker id: line address, slot, channel and probe kind

The kit ships no usable simulation model of either macro, so the project writes one for each in ``sim/``, with the LEF's pins. The single-port model drives the inverse of the written data after a write, so that a design which relied on the outputs holding through a write fails in simulation. The Liberty views are typical only and are derated by 10%. Figures that rest on them are estimates.

For static IR drop each reorder macro is taken at 3 mW and the tracker at 2 mW.

Sizing
------

The first estimate at ``SLICE_QUEUE_DEPTH`` = 8 was about 45,000 synthesized cells (25,000 outside the queues and about 2,800 per unit of depth across the four queues) and about 52,000 placed cells. The first synthesis gave 103,481 cells with 31,807 flops, and the first placement 106,875 cells (runs 01 and 02). The structures that the plan fixes account for the flops, and every usable ASAP7 flop has only an inverted output, which brings an inverter to most of them. The request queues cost about 4,000 cells per unit of depth, so the placed count is nearest 50,000 at the smallest accepted depth, and ``SLICE_QUEUE_DEPTH`` is 4. Throughput is stated at depth 8, so the workload is also run at depth 8 by ``scripts/workload_depth.py``.

Floorplan
---------

Utilization is (standard-cell area + macro area) / (core area - keep-out area), taken at the floorplan after synthesis, and starts at 54%. It is measured by the project's own script, because sign-off's figure divides by the whole core and counts taps. The outline is set explicitly from this definition, never from a utilization setting of the flow.

The macro area is 18 x 16.72 x 21.6 + 8.36 x 33.6 = 6,782 um2. The first estimate of about 12,000 um2 of standard cells gave a core of about 166 x 232 um. The netlist at ``SLICE_QUEUE_DEPTH`` = 4 has 16,746 um2 of standard cells once its flops are swapped to scan flops (run 05), so the free area at 54% is (16,746 + 6,782) / 0.54 = 43,570 um2, and a keep-out of a tenth of the core makes the core 48,350 um2: 185.76 x 260.28 um at 1:1.4, with the long edges east and west, on the placement grid. The keep-out is 92.88 x 51.84 um. The outline is derived by the floorplan script from the netlist until RTL freeze, and fixed then.

Data flows counter-clockwise: descriptors enter on the west, probes leave on the north, requests leave on the upper east, responses enter on the lower east, and rows leave on the west.

.. list-table::
   :header-rows: 1

   * - Region (x from the die's west edge, y from its south edge, um)
     - Contents
   * - north-east corner, x 95.04 to 187.92, y 210.60 to 262.44
     - Keep-out for the cluster's process monitor: no placement, no M1 to M5. It is wide and short so that 80% of the east edge stays free for slice pins.
   * - north band, x 2.16 to 95.04, y 210.6 to 262.44
     - descriptor pins on the west edge, snoop pins on the north edge, snoop interface flops, probe unit, tracker macro above the register channel. Its rows end at x 92.88, 2.16 um short of the keep-out, so that no pin sits against the M1 to M5 obstruction (runs 24, 25 and 28 left Metal Spacing violations there).
   * - west strip, x 2.16 to 32.6, y 2.16 to 210.6
     - row pins beside the macro row of their word, slot table, ECC stage 2, output register and output queue, descriptor unit
   * - bank 0, x 34.56 to 51.28, y 4.32 to 208.42
     - nine reorder macros in one column, mirrored so that their pins face east
   * - register channel, x 51.28 to 68.69
     - bank write registers of both banks, bank select and ECC stage 1 with its registers, the macros' hold cells
   * - bank 1, x 68.69 to 85.41, y 4.32 to 208.42
     - nine reorder macros in one column, pins facing west
   * - upper east, x 87.4 to 187.92, below the keep-out
     - slice request queues, request port flops, request pins of channels 0 to 3
   * - lower east
     - response pins of channels 0 to 3, capture flops and gather
   * - south band, y 2.16 to 6.6
     - clock pins just east of bank 1, root clock mux, APB pins and registers, dividers and reset synchronizers, scan pins

Reorder buffer
~~~~~~~~~~~~~~

The 18 reorder macros (16.72 x 21.6 um, pins on one long edge on M4, M1 to M4 blocked) stand as two columns of nine, one per bank, facing one register channel: bank 0 mirrored with its pins east and bank 1 with its pins west. Word w of both banks sits at the same height, and the check word (word 8) sits in the middle row, because every codeword's syndrome needs its own data word and one byte of the check word. A line is written from the gather on the east into the bank registers in the channel, and a row is read from both banks' macro pins in the channel into ECC stage 1, whose registers feed stage 2 and the output register in the west strip. The first floorplan had three abutted columns of six with every macro's pins facing a 10 um channel on its west side, which put bank 1's write data 50 to 100 um from its registers through walls 129.6 um tall, and routed one 116 um net 522 um on M2 and M3 (run 11).

The register channel holds about 1,750 flops (583 write registers per bank and 576 ECC stage 1 registers), the bank select and the syndrome trees. At the design's 0.58 um2 per flop, with the logic around it, that is about 1,050 um2, and the hold cells of the 1,314 macro data, address and enable inputs (one or two RVT HB4xp67 each, about 0.1 um2) add about 250 um2. The channel is 17.28 um wide (17.41 um between the macro edges once the columns are snapped to the placement grid), or 3,460 um2 over the columns' height, so its cells take 38% of it. That leaves the horizontal tracks for the pins: each macro row brings 280 pins into the channel on M4 (6.5 per um of each edge, against 20.8 M4 tracks per um), and every net between a pin and its register stays within its row.

The macros block M1 to M4, so a net that crosses a column goes over it on M6, the only east-west layer above them, or through a gap. M6 has a 64 nm pitch, and its power straps (two 0.288 um straps every 5.4 um) leave about 13 tracks per um, 287 per macro row. Over bank 1, each row carries the write data of both banks' word w (128 nets, 45% of the row's M6 tracks), and over bank 0 the corrected row's word w and its syndrome byte (72 nets, 25%). The clock trunk and the few control nets take M6 and M7 elsewhere. One gap of 4.32 um parts each column between the check word's row and word 4, at y 115.39, and lines up across both columns, so that the nets that the global router can't place on M6 cross on M2 and M4 instead of going round a column 204 um tall. The gap is 16 rows of M2 tracks less the 17 M2 followpins, and 90 M4 tracks, about 190 in all.

Stacked macros stand 0.768 um apart (16 M4 tracks, so that every macro's pins stay on the M4 track grid; the halo keeps rows and cells out of the space). Abutted, each upper macro's ``rd_out[0]`` pin, 48 nm above its bottom edge, faced the lower macro's M4 obstruction at that edge, and the router left one M4 spacing violation at each of the 14 abutments (runs 20 and 21). Seven spaces and the gap take 9.70 um, so the columns start at y 4.32, 2.16 um above the core's edge, where runs 14 to 21 started them at 8.64; ``make check-floorplan`` holds the spaces.

The macros stand in the centre-west and not at the east edge. The east edge carries 2,580 slice pins, and the gather and capture flops (about 8,200) and the request queues (about 5,500) must sit within a few tens of um of them, since every slice port lands in a slice_clk flop. The keep-out takes 51.84 um of that edge. Macros at the east edge would push those 13,700 flops west, across the columns, and put the delivery's read path (macro outputs to the west row pins, two core cycles) across the die. In the centre-west, the gather's write data crosses one column (16.72 um) to the channel, and the read path crosses the other to the west strip.

The cell areas of each region follow from its flops at 0.58 um2 each: the west strip holds the slot table (3,346 flops, with the row index counted at the head rather than stored for each slot), the delivery (2,778) and the descriptor unit, about 3,700 um2 in 30.4 x 208.4 um (58%); the east holds the gather, capture flops, queues and request ports (about 14,000 flops, 8,100 um2) in 100.5 x 208 um (39%); the north band holds the probe unit (3,028 flops) and the tracker in 92.9 x 52 um (43%). The west strip is the denser because its cells are mostly flops with short local nets, while the east carries the 2,580 slice pins and the wide buses between the capture flops, the gathers and the queues: with a west strip of 40 um the east was the most congested part of the global route (run 15), and at 32.4 um the global route's wire fell from 1,320,761 to 1,275,808 um and its worst setup from -187.4 to -125.3 ps (runs 17 and 18).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
   * - west
     - engine link
     - 607
   * - north
     - snoop channel
     - 426
   * - east
     - slice channels 0 to 3 (645 each)
     - 2,580
   * - south
     - APB, clocks, resets, divider, scan
     - 123

The east edge is the crowded one. Of its 260.28 um, the keep-out takes 51.84, which leaves 208.44 um for 2,580 pins, or 12.4 pins per um. East and west pins go on the horizontal layers M4 (pitch 48 nm, 20.8 tracks per um) and M6 (pitch 64 nm, 15.6 tracks per um). At the pin placer's default spacing of two tracks, the edge holds 10.4 + 7.8 = 18.2 pins per um, or about 17 after the M6 straps, so it fits with about 27% margin.

On the west edge the 512 row data pins are spread over the whole height of the reorder columns, each word of 64 beside the macro row that holds it, where its ECC stage 2 and output register sit; the row's control pins sit beside the check word's row, and the descriptor pins above the columns, beside the descriptor unit. That is 3 pins per um, where one group of 530 in the lower half of the edge had been 4.2. The clock pins sit on the south edge just east of bank 1.

Every slice and snoop port, ready signals included, lands in or leaves from a slice_clk flop. A slice input into a core flop would have 888.9 - 800 - 26.7 = 62 ps left, and a snoop input none.

Power grid
----------

The grid has M1 rails, M2 followpins, M5 and M6 straps, M7 straps, and an M8 and M9 mesh that carries the block's supply pins. M6 and M8 both run east to west, so the sparse M7 straps (0.544 um wide at a 10.8 um pitch) join them. M6 and above cross the keep-out. The static IR-drop limit is 3% per rail. The block is one level of a hierarchy whose drops add, so the 3% is the block's share of the chip's budget, measured from the block's own supply pins.

Scan
----

Sixteen chains, each within one clock domain. The cfg domain, 69 flops, has one short chain. The core_clk chains and the slice_clk chains are each balanced to within 10% in length among themselves. Flops are mapped without DFFHQx4, which has no scan twin, and are swapped to SDFH cells after the floorplan. Chains are stitched by placement after global placement. Once the clock tree is built, each chain is ordered again by clock leaf: it keeps its flops and ports, and the flops of one leaf net follow each other, so that a chain crosses between branches of the tree once per leaf rather than at most steps (a shift path between branches needs hold buffers). Reset synchronizers stay off the chains, and no chain ends on a synchronizer's first stage. The functional clock gates' test enables are driven by ``scan_en``, and the divider gates' by ``test_mode``.

Closure after routing
---------------------

The last timing and electrical misses are taken on the routed database by a metal-neutral ECO (``make eco-vt``, ``flow/eco_vt.tcl``), from which ``make signoff`` builds the final database. It swaps threshold-voltage flavours only: the R, L and SL twins of a cell have the same outline, pins and metal and differ only in their implant layers, so no cell moves and no wire changes. It runs in four sessions of one corner each, on parasitics extracted from the routed wires: at SS, every cell on a path with less than 10 ps of setup slack, and the driver of every data pin over 300 ps of slew, goes to SL; at FF and then at TT, a swapped cell that lies on a path with less than 3 ps of hold slack goes back, and on each path still under that margin (a path short before the ECO) one cell, the one nearest the endpoint other than the capturing register, goes one flavour slower; at SS the figures are read again. The parasitics come from a session of their own that writes no database (``flow/extract.tcl``): extraction reorders the wires of the database that it reads and drops the router's patch shapes, and a database written after it breaks the router's rules, which run 24's sign-off showed as DRC, LVS and routing failures. Clock tree cells, clock gates and hold buffers are never swapped, so the tree's balance and the hold repair stand. On run 23's route its extraction read the same setup, hold and slew figures as sign-off before the swaps (setup -31.4 ps at SS, 13 slew misses), and after 524 swaps setup +10.7 ps at SS and hold +1.0 ps at FF (SL 7.1% of the logic cells).

The ECO that resizes and buffers (``make eco``, ``flow/eco.tcl``; ``make signoff FINAL_SOURCE=eco``) stays in the flow for misses that a swap can't take. Its detailed route starts from the routed wires but reroutes nearly every net in its first pass (on a small trial, 415 of 425 nets changed length), so it costs about as much as a first route, and on run 21 it ran out of memory at 4 and at 8 threads; its hold step repairs with the fast corner alone. Since run 22 the repairs that run 21's ECO made are made before routing instead (the clock gate sizes, the repair of the scan-enable and test_mode nets, the scan_out buffers, and hold with setup at SS in view). Each repair runs in a session of its own with one corner's views, since with several corners loaded a divided clock at the fast corner takes the slow corner's delay up to its gate (run 20: hold read -115.1 ps on 6,048 endpoints with two corners loaded, against -22.6 ps with the fast corner alone).

The global route is repaired on its own parasitics before detailed routing (``flow/global_route_repair.tcl``), because the placement estimate, which the repairs after the tree read, does not see how far the router takes the long buffered nets. Four sessions each end with an incremental global route of the nets that changed. The first, at SS, repairs slew and capacitance, then setup by sizing, buffering and Vt (without unbuffering, which would take out hold cells), then slew again. The second repairs hold at FF at 10 ps on core_clk paths with SS loaded as well, so that no hold cell lands on a path whose setup can't spare it; the divided-clock paths keep the fast-corner repair after the tree. The third, at FF alone, repairs slew and capacitance with a 30% margin (224 ps): the loads' input capacitance is about 18% higher at FF than at SS (AO22x1 A2 in RVT, 0.451 against 0.381 fF), so a net whose slew is set by its wire reads higher at FF than at the corner that the first session repairs, and the global route reads such nets low. Run 41's one data slew miss was such a net (net11524, 24 loads from a BUFx10, 324.8 ps at FF on the route's extraction against 320), which its global route read at 237.4 ps at FF, 27% under the extraction; on that global route 26 pins read over 224 ps at FF. The fourth repairs setup at SS once more by sizing and Vt only. The 10 ps allow for the global route's estimate reading hold at FF about 5 ps better than the routed design. While each repair's new and resized cells are legalized, every unchanged cell of the clock network is held in place: in run 23 the legalization turned 38,092 cells that the flow's mirroring had flipped back to their row's orientation, their nets were routed again, and since the global router gives the clock layers only to clock nets that reach no register clock pin, the clock gate copies' leaf nets went from M4 and M5 to M2 and M3 (79% of their wire against 9% in run 22) and clock pin slew at TT rose to 91.2 ps. On run 22's global route the sessions took setup at SS from -115.7 to +10.2 ps and slew misses from 47 to 4, with hold at FF at +1.0 ps.

The detailed router checks V1 against V1 at the technology's 18 nm in every direction, while the deck's corner-to-corner rules for V1 are 23 to 30 nm, so an access via that it puts on a cell's M1 pin beside the cell's own V1 can pass its check and fail sign-off's drc (V1.S.2). On the CLK pin of ICGx8DC, the clock gate size of the largest copies, that happened on two routes (runs 30 and 42). While the router runs, each ICGx8DC carries V1 guards over every place of a VIA12 cut on its CLK pin's M1 that would stand 18 to 30 nm corner to corner from one of the cell's V1 shapes (five boxes, worked out from the cell's LEF by ``scripts/v1_guards.py`` and compared with the flow by ``make check-v1-guards``); the router reaches the pin elsewhere on its M1 or on its M2, and the guards are removed before the database is written.

The ECO that resizes and buffers (``make eco``) takes these steps:

1. Setup, at SS: slew, capacitance and fanout repair with ``test_mode`` freed from its case value, since the resizer repairs no net under case analysis and sign-off judges the test_mode net's slew; setup repair; then hold repair at SS on the extracted parasitics, where the scan inputs miss. The resizer judges slew on its own parasitics, not on extracted ones, so slew and setup are repaired on the estimate from placement: the estimate from the global route's guides agreed with extraction on run 20's worst slew pin and worst setup path, but stopped on run 21's routed database (RSZ-0074).
2. Clock, at TT, where the specification holds clock pins to 60 ps: a functional clock gate's copy drives its registers itself, and in run 20 every clock pin over the limit hung on such a copy. Each leaf driver whose register pins see more than 54 ps takes the next size (ICGx2 to ICGx5, then ICGx8DC; BUFx4 to BUFx24). ICGx2 to ICGx5 load their clock input alike (2.35 fF), so the larger copies change nothing up the tree.
3. Hold, at FF, with the platform's hold buffers allowed, after a buffer is put between each ``scan_out`` gate and its pin (this step reads extracted parasitics only, which new nets without a guide do not upset).
4. Route: the nets whose pins changed lose their wires in steps 1 to 3; the whole design is routed globally again, so that every net has a guide, and the detailed router is run on the design with the wires that stand.

Cells that a step leaves alone keep their place while the new and resized cells are legalized.

Verification
------------

The protocol of probes, acks, write-backs and reads is model-checked in Murphi before the probe unit's RTL, in two models under ``proto/``: one of the messages at the smallest size at which requests collide, and one of the probe unit's pipeline cycle by cycle. ``make model`` runs them.

A reference model in Python (``model/tsp_model.py``) gives rows from descriptors, the ECC code and the channel hash. It checks the hash in two ways. No channel may take more than 27% of any 1,024 consecutive rows of pitch 1, 2^k or 2^k plus or minus 1 lines (k up to 10), and no channel may take more than 8 of the 16 rows of a tile of pitch 2^k lines at any base, for every k up to 45. A hash whose mask columns at every four neighbouring address bits have rank 2 meets the second bound, since a tile's rows then fall evenly on the four channels until a carry leaves those bits. The masks meet both checks.

The self-checking top-level testbench (``tb/``) is written from the interface specification alone, and runs under ``signoff``. Its workload run measures the throughput figure ``rows_per_kcycle`` and gives the activity for power.
