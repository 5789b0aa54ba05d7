Columbine-TSP interface specification
=====================================

This document specifies everything that is seen at the ports and registers of ``tsp_top``. A testbench written from it alone must be able to predict every transfer and every register value, or the set of values allowed where the order is left free. Times are given at the block's pins. Every transfer named here is a valid/ready transfer, which takes place at a rising edge of the interface's clock at which both valid and ready are high. Payload is held stable while valid is high and ready is low, and a valid is never withdrawn before its transfer, except by a reset.

Clocks and phase
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 888.9 ps, from the cluster tree. All other functional clocks are divided from it on the block.
   * - ``scan_clk``
     - in
     - Scan clock, 10 ns, used in shift mode only.
   * - ``div_sync``
     - in
     - Divider synchronization, sampled on ``core_clk``. Honoured only while the slice and cfg domains are both in reset.
   * - ``div_slice_phase``
     - out
     - High in every core cycle that starts with a rising edge of slice_clk.
   * - ``div_cfg_phase``
     - out
     - High in every core cycle that starts with a rising edge of cfg_clk.

slice_clk is core_clk divided by two and cfg_clk is core_clk divided by four. Both are produced by clock gates at the root of the core clock, so every divided rising edge coincides with a core rising edge, and each divided clock is high for one core high phase. A two-bit phase counter in core_clk counts every core cycle. If ``div_sync`` is sampled high at core edge E0 while it is honoured, the counter is cleared at E0. slice_clk then rises at E0+2 and at every second core edge after it, and cfg_clk rises at E0+4 and at every fourth core edge after it. No reset changes the counter, so the phase set by ``div_sync`` during a reset holds when the reset ends. A ``div_sync`` pulse that is not honoured changes nothing and sets ``ERR_STATUS.DIV_SYNC``. Before the first honoured ``div_sync`` the phase is undefined.

Every port of the slice and snoop channels is timed on slice_clk, and every APB port on cfg_clk. The cluster finds the phase of those clocks at the boundary from ``div_slice_phase`` and ``div_cfg_phase``, which are core_clk register outputs.

Power-up sequence
~~~~~~~~~~~~~~~~~

The cluster must hold ``rst_core_n`` low while ``core_clk`` runs, pulse ``div_sync`` high for at least one core cycle while ``rst_core_n`` is still low, and then release ``rst_core_n``. The core logic leaves reset three core cycles later, the cfg domain two cfg cycles later and the slice domain three slice cycles later, each on its own clock. ``eng_desc_ready`` rises from the core edge at which the last of the three domains leaves reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Assertion
     - Release
     - What it resets
   * - ``rst_core_n``
     - asynchronous, at once in every domain
     - through three flops in the core and slice domains, two in the cfg domain
     - the whole block
   * - ``rst_slice_n``
     - through three slice_clk flops
     - through three slice_clk flops
     - the slice and snoop interfaces, with a flush of the core logic behind them
   * - ``rst_cfg_n``
     - through two cfg_clk flops
     - through two cfg_clk flops
     - the APB registers, limits and error status

``rst_slice_n`` and ``rst_cfg_n`` are sampled by flops of their own domain, so their assertion as well as their release reaches the logic on a clock edge. Each must be held low for at least two cycles of its domain's clock (3.6 ns for ``rst_slice_n`` and 7.1 ns for ``rst_cfg_n``). A shorter pulse can fall between the sampling edges and be missed by the block, while the partners, which are reset from the same pin, drop their transfers in flight. ``rst_core_n`` also clears those flops asynchronously.

The core reset leaves its synchronizer's two flops through one further core_clk flop for each region of the core logic, so that no single flop drives it across the die. ``rst_core_n`` clears these copies asynchronously, so its assertion still reaches every region at once, and they leave reset together on one core edge. Counted from the first core edge after ``rst_core_n`` rises, the core logic leaves reset at the third edge. The regional flop adds one core cycle to this release. It is not seen at the ports after a reset of the whole block, because the slice and cfg domains leave reset later and ``eng_desc_ready`` waits for them.

The slice reset leaves its synchronizer's two flops through one further slice_clk flop for each region of the block that it resets, so that no single flop drives it across the die. These copies enter and leave reset on the same slice edge. Counted from the first slice edge at which ``rst_slice_n`` is sampled high with ``rst_core_n`` high, the slice domain leaves reset at the third edge, its ready outputs rise at the fourth, and the first slice or snoop transfer can complete at the fifth, four slice cycles after the first. The regional flop accounts for one slice cycle of this figure and of the delay with which an assertion of ``rst_slice_n`` reaches the logic.

While a domain is in reset, no port of that domain accepts a transfer: every ready output of the domain is low, every valid output is low, and ``apb_pready`` is low. These outputs go low at the edge at which the domain enters reset. ``eng_desc_ready`` is low while any of the three domains is in reset.

Every ready and valid output (``eng_desc_ready``, ``eng_row_valid``, ``apb_pready``, ``snp_probe_valid``, ``snp_ack_ready``, ``snp_data_ready``, ``slcN_req_valid`` and ``slcN_rsp_ready``) is gated with the reset level of its domain, and ``rst_core_n`` sets that level asynchronously in every domain. These outputs therefore go low as soon as ``rst_core_n`` falls, without waiting for a clock edge. A transfer at an edge that comes less than that propagation delay after ``rst_core_n`` falls is void: the block discards it with the rest of its state, and the partner must treat it as not taken.

Reset of the whole block
~~~~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` clears all state except the divider phase counter. The counters restart from zero. The slice and snoop partners must be reset together with the block and must drop every transfer in flight, including acks and response beats still owed for probes and reads that the block sent before the reset. The engine must drop its expectation of rows for descriptors accepted before the reset.

Reset of the slice domain
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_slice_n`` is the reset of the half-rate cache domain. The slice and snoop partners must be reset with it and must drop every transfer in flight, including answers still owed. While the slice domain is in reset, the core logic is flushed as follows.

* Every tracker entry is freed, and the probe queue, the ack queue and the four snoop line buffers are emptied.
* The four slice request queues are emptied. A modified line whose beat 0 the block had accepted, and whose write beat 1 its slice had not yet accepted, is lost with the cache's own state. Each such line counts once in ``DIRTY_LOST`` and sets ``ERR_STATUS.DIRTY_LOST``.
* The gather buffers and the bank write registers are emptied, and no write to the reorder buffer is made.
* Every row that has been given a reorder slot and has not yet been read from the reorder buffer is delivered, in order, as an aborted row. If a descriptor is part-way through its rows, its remaining rows are given slots and are delivered as aborted rows too, so the engine always receives every row of every accepted descriptor.
* No descriptor is accepted until the slice domain has left reset.

A row that was read from the reorder buffer before the flush began is delivered normally. Rows are read in order, and at most four rows, the one on ``eng_row_*`` included, have been read and not yet transferred. When a flush begins, only rows among the four oldest undelivered can therefore have been read, and how many of them were is left free. Aborted rows carry ``eng_row_err`` = 1, ``eng_row_corrected`` = 0 and all-zero data, set ``ERR_STATUS.ABORT`` and count in ``ABORTED``. They bypass the ECC check, so they never set the ECC status bits, count as ECC events or take the first-error capture.

Reset of the cfg domain
~~~~~~~~~~~~~~~~~~~~~~~

``rst_cfg_n`` returns ``CTRL``, ``PROBE_LIMIT``, ``SLOT_LIMIT``, ``ERR_STATUS`` and ``FIRST_ERR`` to their reset values while traffic continues. The counters are not changed. Because ``CTRL.ENABLE`` resets to 1 and the limits reset to their maxima, traffic is never stopped by a cfg reset, but descriptors are not accepted while the cfg domain is in reset.

Engine link
-----------

All engine ports are timed on core_clk, with 350 ps of input and output delay outside the block.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``eng_desc_valid``
     - in
     - 1
     - A tile descriptor is offered.
   * - ``eng_desc_ready``
     - out
     - 1
     - The block accepts a descriptor.
   * - ``eng_desc_addr``
     - in
     - 46
     - Line address of row 0 (byte address divided by 64).
   * - ``eng_desc_stride``
     - in
     - 16
     - Row pitch in lines, unsigned. Row i has line address ``addr + i * stride`` modulo 2^46.
   * - ``eng_desc_rows``
     - in
     - 5
     - Number of rows, 1 to 16.
   * - ``eng_desc_pull``
     - in
     - 1
     - 1 for pull-dirty probes, 0 for invalidate probes.
   * - ``eng_desc_tile``
     - in
     - 8
     - Tag returned with every row of the tile.
   * - ``eng_row_valid``
     - out
     - 1
     - A row is offered.
   * - ``eng_row_ready``
     - in
     - 1
     - The engine takes the row.
   * - ``eng_row_data``
     - out
     - 512
     - The row's 64 bytes, corrected. Bits [64k+63:64k] are codeword k of the line.
   * - ``eng_row_tile``
     - out
     - 8
     - The descriptor's tile tag.
   * - ``eng_row_index``
     - out
     - 4
     - Row number within the tile, 0 to rows - 1.
   * - ``eng_row_last``
     - out
     - 1
     - The last row of the tile.
   * - ``eng_row_err``
     - out
     - 1
     - The row has an uncorrectable ECC error or was aborted by a slice reset.
   * - ``eng_row_corrected``
     - out
     - 1
     - At least one codeword of the row had a corrected error.

Rows are delivered in the order in which descriptors were accepted, and within a descriptor in row order. The block accepts a new descriptor only after it has given slots to every row of the previous one. A descriptor with ``eng_desc_rows`` equal to 0 or above 16 is accepted and dropped: it gives no row and no probe, sets ``ERR_STATUS.DESC`` and is not counted. A write of ``CTRL.ENABLE`` reaches ``eng_desc_ready`` one core cycle before it takes effect, so a descriptor can transfer at the core edge at which ENABLE = 1 takes effect, and none at the edge at which ENABLE = 0 does.

With ``SLICE_QUEUE_DEPTH`` of 8 or more, the block sustains 0.9 rows per core cycle, and one row per core cycle at peak, for tiles at random base addresses with random or power-of-two row pitches, when at most 25% of the lines are dirty, the probe round trip is under 110 ns, and probe plus slice latency is under 220 ns. Both latencies are means over the lines, taken at the pins as they would be if the block took every transfer when first offered. The probe round trip runs from a probe's transfer to that of its answer (beat 1 for a dirty ack), and probe plus slice latency adds to it the time from the read's transfer to that of its beat 1. Each accepted row takes one reorder slot from the time its line request is made until the row is read from the reorder buffer (or, for the oldest row whose line is still in a bank write register, taken from that register), and one tracker entry from its line request until its answer is processed, or for a dirty ack until its beat 1 is. A line request is made when fewer than ``SLOT_LIMIT`` slots and fewer than ``PROBE_LIMIT`` tracker entries are in use, where a slot whose row is read in the same core cycle counts as free. A slot is free from the core edge at which its row is read, and a line request can take it at that edge. With ``eng_row_ready`` high, a row read at core edge R is on ``eng_row_*`` from edge R + 2, so once ``SLOT_LIMIT`` slots are in use and ``snp_probe_ready`` is high too, the next request's probe is taken at edge R + 2 or R + 3.

Snoop channel
-------------

All snoop ports are timed on slice_clk, with 900 ps of input and output delay outside the block.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``snp_probe_valid``
     - out
     - 2
     - Probe lanes 0 and 1. Lane 1 is valid only together with lane 0, and holds the younger probe. Lane 1 never becomes valid while lane 0 waits for ``snp_probe_ready``.
   * - ``snp_probe_ready``
     - in
     - 1
     - The partner takes both valid lanes.
   * - ``snp_probe_pull``
     - out
     - 2
     - Per lane, 1 for pull-dirty and 0 for invalidate.
   * - ``snp_probe_addr_0``, ``snp_probe_addr_1``
     - out
     - 46
     - Line address.
   * - ``snp_probe_id_0``, ``snp_probe_id_1``
     - out
     - 7
     - Tracker entry of the probe.
   * - ``snp_ack_valid``
     - in
     - 2
     - Clean ack lanes 0 and 1. Either lane may be valid alone.
   * - ``snp_ack_ready``
     - out
     - 1
     - The block takes both valid ack lanes.
   * - ``snp_ack_id_0``, ``snp_ack_id_1``
     - in
     - 7
     - Tracker entry that the ack answers.
   * - ``snp_data_valid``
     - in
     - 1
     - A beat of a dirty ack is offered.
   * - ``snp_data_ready``
     - out
     - 1
     - The block takes the beat.
   * - ``snp_data_id``
     - in
     - 7
     - Tracker entry that the dirty ack answers.
   * - ``snp_data_beat``
     - in
     - 1
     - 0 for the first beat of the line, 1 for the second.
   * - ``snp_data``
     - in
     - 288
     - Beat data in the slice format below, including its check bits.

For every probe the partner returns exactly one answer. A clean ack means that no private cache held the line modified. A dirty ack carries the modified line as two beats on the data lane, beat 0 and then beat 1 of the same entry, with no other beat between them. Idle cycles between the two beats are allowed. Both kinds of probe may be answered either way. After a pull-dirty probe the private cache may keep a clean copy, and after an invalidate probe it keeps none.

The probe, ack and data lanes are independent, and a transfer on one never waits for a transfer on another. The partner must offer beat 1 of a dirty ack without waiting for any ack transfer. The block sets aside the buffer for beat 1 when it accepts beat 0, and outside reset it holds ``snp_data_ready`` high at every slice edge at which a beat 1 is owed, from the edge after beat 0 is accepted until beat 1 is accepted. Acks can be held back behind a dirty ack that waits for its beat 1, so a partner that offered beat 1 only together with acks could wait for ever.

The block processes answers in the order in which it accepted them. Within one slice_clk edge, a beat on the data lane counts as earlier than both ack lanes, and ack lane 0 counts as earlier than lane 1. A clean ack frees its tracker entry and queues a read of the line on the line's slice channel. A dirty ack queues write beat 0 when it is processed, and write beat 1 and then the read once beat 1 has arrived, so the slice holds the written data before it performs the read. Its entry is freed with beat 1. On each slice channel the requests are queued in answer order. While a dirty ack waits for its beat 1, answers for the other channels go on, so requests of different channels may be queued out of answer order.

A dirty ack takes its place in the answer order when its beat 0 is accepted. Once the partner has produced a dirty answer for a line (the lookup that gives up the modified line), it must not offer any answer for that line that it produced later, on either ack lane or as beat 0 of another dirty ack, until beat 1 of the dirty answer has been accepted. Answers for the line that it produced earlier are not held. Without this rule a clean ack for a line could be queued ahead of the write-back of the same line, and the row would return stale data. The block cannot detect the case itself, because the outstanding addresses are held in a memory. Holding earlier answers as well would let two dirty answers for one line wait on each other.

An entry is in use from the line request that takes it, which is at least two core cycles before its probe is sent (two or three when the partner takes each probe when first offered), until its answer is processed. An answer is checked when it is processed, a few core cycles after it was accepted. An ack or beat 0 whose entry is not in use is dropped. It sets ``ERR_STATUS.STALE_ACK``, counts once in ``PROTOCOL`` and takes the first-error capture, and the beat 1 of a dropped beat 0 is dropped without a further count. A beat 1 that does not follow a kept beat 0 of the same entry, and a beat 0 that arrives while a beat 1 is still owed, are dropped and counted the same way, and the open line is kept. When two answers are dropped at one edge, the first-error capture takes the entry of the earlier one.

Probes are sent in the order in which the line requests were made. Two rows on one line address, in one descriptor or in two, get two tracker entries and two probes, and their answers may come in either order. Each row then returns the line's value as read by its own read on the slice channel. The two reads are made in the order of the answers.

Slice channels
--------------

The four channels ``slc0_`` to ``slc3_`` are identical. All their ports are timed on slice_clk. Inputs are valid 800 ps after the clock edge and are held 120 ps after the next edge. Outputs have 850 ps of output delay.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``slcN_req_valid``
     - out
     - 1
     - A request beat is offered.
   * - ``slcN_req_ready``
     - in
     - 1
     - The slice takes the beat.
   * - ``slcN_req_write``
     - out
     - 1
     - 1 for a write-back beat, 0 for a read.
   * - ``slcN_req_beat``
     - out
     - 1
     - Beat number of a write-back; 0 for a read.
   * - ``slcN_req_addr``
     - out
     - 46
     - Line address.
   * - ``slcN_req_tag``
     - out
     - 8
     - Reorder slot of the row that the request serves.
   * - ``slcN_req_wdata``
     - out
     - 288
     - Write-back beat exactly as received on ``snp_data``; zero for a read.
   * - ``slcN_rsp_valid``
     - in
     - 1
     - A response beat is offered.
   * - ``slcN_rsp_ready``
     - out
     - 1
     - The block takes the beat.
   * - ``slcN_rsp_tag``
     - in
     - 8
     - Reorder slot, as sent with the read.
   * - ``slcN_rsp_beat``
     - in
     - 1
     - 0 for the first beat of the line, 1 for the second.
   * - ``slcN_rsp_data``
     - in
     - 288
     - Beat data in the slice format below.

A slice performs the requests of its channel in the order in which it accepts them, so a read that follows a write-back of the same line returns the written data. Write-backs have no response. The slice must hold write beat 0 and write the line only when it accepts beat 1, so that a reset between the two beats never leaves a line half written. Between a dirty ack and the write of its line, the block holds the only copy of the modified data, so the cache must order any other fill of that line behind the write-back that the block sends. For every read the slice returns two beats, beat 0 and then beat 1, back to back on its channel, with no other beat between them but with idle cycles allowed. Reads of one channel may be answered in any order. Each channel offers at most one request beat and accepts at most one response beat per slice cycle.

While ``slcN_req_valid`` is low, the other ``slcN_req_*`` outputs hold the values of the last request beat that the channel offered. Before the first request beat after a reset their values are undefined.

A response beat whose slot is not waiting for data is dropped, as is a beat 1 that does not follow beat 0 of the same slot on that channel. It sets ``ERR_STATUS.STALE_BEAT``, counts in ``PROTOCOL`` and takes the first-error capture. A beat 0 whose slot is not waiting is dropped one core cycle later than a beat 1 dropped from the same slice edge. Among beats dropped at one core edge, the first-error capture takes the tag and channel of the lowest channel. A slot waits for data from the time its line request is made until both beats of its line have been accepted. A beat can therefore never arrive in the cycle in which its slot is read, since a slot is read only after both beats were accepted.

Channel hash
~~~~~~~~~~~~

The channel of a line is a fixed GF(2) hash of its line address ``a``, which the cache must use as well:

.. code-block:: text

   channel[0] = parity(a & 0x37BBD151511A)
   channel[1] = parity(a & 0x2BE57FB71662)

Latency
~~~~~~~

When a line is the oldest one that has not been delivered, its row is on ``eng_row_*`` within 11 core cycles of the start of the slice cycle in which the slice offers the line's last beat, provided that the block takes the beat at the end of that slice cycle.

Other lines never delay the oldest one. It is taken into its bank's write register ahead of every other line that waits for that bank, and delivered from there, so its latency is the same whether or not other lines of its bank complete with it or wait.

Slice beat format and ECC
~~~~~~~~~~~~~~~~~~~~~~~~~

A line is 576 bits, sent as two 288-bit beats. Bits [255:0] of a beat hold four 64-bit data words and bits [287:256] hold their check bytes. Word w (0 to 3) of beat b is data bits [64w+63:64w] with check bits [256+8w+7:256+8w], and is codeword 4b + w of the line. Row bits [64k+63:64k] carry codeword k.

Each codeword is a (72,64) Hsiao SEC-DED code. Data bit i (0 to 63) has an 8-bit column h(i): the 56 values of weight 3 from 0 to 255 in ascending order for i = 0 to 55, then the first eight values of weight 5 in ascending order for i = 56 to 63. Check bit j is the parity of the data bits i whose column has bit j set. The syndrome is the received check byte XOR the check byte computed from the received data.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Outcome
   * - zero
     - no error
   * - equal to h(i)
     - data bit i is inverted and the codeword counts as corrected
   * - a single bit set
     - a check bit was in error; the data is unchanged and the codeword counts as corrected
   * - any other value
     - uncorrectable; the data is passed unchanged

A row sets ``eng_row_corrected`` when any codeword counts as corrected, and ``eng_row_err`` when any codeword is uncorrectable. Check and correction take exactly two core cycles ahead of the output register.

APB
---

The APB ports are timed on cfg_clk, with 1.6 ns of input and output delay outside the block. Every access takes two cfg cycles: the setup phase (``apb_psel`` high, ``apb_penable`` low) and then the access phase, in which ``apb_pready`` is high. ``apb_pready`` is low outside the access phase and throughout a cfg reset. An access still in progress when the cfg domain leaves reset completes as though its setup phase ended at the first cfg edge after the domain left reset. ``apb_prdata`` is valid in the access phase of a read and zero otherwise.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
   * - ``apb_paddr``
     - in
     - 12
   * - ``apb_pwdata``
     - in
     - 32
   * - ``apb_prdata``
     - out
     - 32
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1

``apb_pslverr`` is high in the access phase of a write of an out-of-range limit, which leaves the register unchanged, and of any access to an address not in the map below (unaligned addresses included), which reads zero and writes nothing. Only the limit's field is checked, and the bits above it are ignored. A write to ``STATUS`` is ignored without an error. A write takes effect at the core edge that follows the cfg edge ending its access phase. A write that completes at the cfg edge at which the cfg domain enters reset still takes effect, and ``CTRL``, ``PROBE_LIMIT`` and ``SLOT_LIMIT`` then hold the written value until the next cfg edge, where they take their reset values. A read returns the values that the registers held just before the cfg edge that ends its setup phase. Bits not named read as zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x1
     - [0] ENABLE: descriptors are accepted.
   * - 0x004
     - ``PROBE_LIMIT``
     - RW
     - 128
     - [7:0] most tracker entries in use, 1 to 128.
   * - 0x008
     - ``SLOT_LIMIT``
     - RW
     - 256
     - [8:0] most reorder slots in use, 1 to 256.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [7:0] tracker entries in use. [16:8] slots in use. [24] slice domain in reset.
   * - 0x010
     - ``ERR_STATUS``
     - W1C
     - 0
     - [0] CORRECTED, [1] UNCORRECTABLE, [2] ABORT, [3] STALE_ACK, [4] STALE_BEAT, [5] DIV_SYNC, [6] DESC, [7] DIRTY_LOST.
   * - 0x014
     - ``FIRST_ERR``
     - RO, W1C on [31]
     - 0
     - [31] valid. [27:24] status bit number of the first error. For ECC errors, [23:16] slot, [15:8] tile and [7:4] row index. For STALE_ACK, [23:16] tracker entry. For STALE_BEAT, [15:8] tag and [1:0] channel. Other fields are zero.
   * - 0x040
     - ``ROWS``
     - RC
     - 0
     - Rows delivered, aborted rows included.
   * - 0x044
     - ``LINES``
     - RC
     - 0
     - Probes sent.
   * - 0x048
     - ``DIRTY``
     - RC
     - 0
     - Dirty acks whose beat 1 and read have been queued.
   * - 0x04C
     - ``CORRECTED``
     - RC
     - 0
     - Rows delivered with ``eng_row_corrected``.
   * - 0x050
     - ``UNCORRECTABLE``
     - RC
     - 0
     - Rows delivered with an uncorrectable codeword.
   * - 0x054
     - ``ABORTED``
     - RC
     - 0
     - Aborted rows delivered.
   * - 0x058
     - ``PROTOCOL``
     - RC
     - 0
     - Stale acks, stale beats and beats out of order dropped.
   * - 0x05C
     - ``DIRTY_LOST``
     - RC
     - 0
     - Dirty lines discarded by a slice flush before their write-back was accepted.

The counters are 32 bits wide, count in core_clk, wrap at 2^32 and are reset by ``rst_core_n`` alone. ``ROWS``, ``CORRECTED``, ``UNCORRECTABLE`` and ``ABORTED`` count at the edge of the row's transfer, and ``LINES`` at the core edge after the probe's transfer. ``DIRTY`` counts at a core edge between the transfers of beat 1 and of the read, ``DIRTY_LOST`` at the core edge after the slice domain enters reset, and ``PROTOCOL`` at a core edge after the dropped answer or beat was taken, which is left free. RC means that a write of any value clears the counter. An event at the same core edge as the clearing write is lost. A read taken while a counter increments returns the value it had before the cfg edge that ends the setup phase, never a torn value, because the counters and the APB registers share one clock source.

An error sets its ``ERR_STATUS`` bit at the core edge at which it is detected. Row errors (corrected, uncorrectable, abort) are detected at the edge at which the row is transferred to the engine. When the same edge also carries a write of one to that bit, the bit stays set. ``FIRST_ERR`` captures the first error (ECC errors of delivered rows, stale acks and stale beats only) while its valid bit is 0. A write of one to bit 31 clears the whole register, and an error detected at the same edge is captured. While the cfg domain is in reset, ``ERR_STATUS`` and ``FIRST_ERR`` stay at their reset values and errors detected then are not recorded, though the counters count them. ``CORRECTED`` and ``UNCORRECTABLE`` errors record the slot, tile and row index of the row. If two errors are detected at the same edge, the one with the lower status bit number is captured.

Limits take effect from the core edge at which their write takes effect. Lowering a limit below the number already in use stops new line requests until the number in use, with a slot read in the same cycle counted as free, falls below it, and never affects requests already made.

Scan
----

``test_mode`` is 0 in functional operation. In shift mode ``test_mode`` and ``scan_en`` are 1, every flop is clocked by ``scan_clk``, and each of the 16 chains shifts from ``scan_in[n]`` to ``scan_out[n]``. The chains and their lengths are given in the integration notes. ``scan_out`` is low in functional operation.

``core_clk`` may be stopped in shift mode. The reset synchronizers are not on the chains, and in shift mode they are clocked by ``scan_clk``, so a reset of the cfg domain takes effect at the second rising edge of ``scan_clk`` after its pin falls, and a reset of the slice domain at the third, after its regional copies. From that edge the domain's ready and valid outputs, and ``eng_desc_ready``, are low. Apart from these and ``scan_out``, the outputs are not defined in shift mode.

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two rows on one line address, in one or two descriptors
     - Two probes, answered in either order. Each row returns the line as read by its own read, and the reads are made in answer order.
   * - A dirty ack and a clean ack for one line address
     - Ordered by the partner rule of the snoop channel. The write-back of a dirty ack reaches the slice before any read queued by an ack accepted after its beats.
   * - Write-back and read of one line
     - Ordered by the single in-order request queue of the line's channel.
   * - A response beat and a read or flush of its slot in one cycle
     - Cannot occur for a read (the slot is no longer waiting). During a flush the slice port is in reset and takes no beat.
   * - An APB limit write while requests are in flight
     - The new limit applies to line requests made after the write takes effect.
   * - A counter read while the counter increments
     - The read returns the value before the cfg edge that ends the setup phase.
   * - An error and a write of one to its status bit at one edge
     - The bit stays set.
