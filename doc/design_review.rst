Design review
=============

The plan was reviewed against the requirements before design work began, by reviewers who had no part in it and worked concrete cases through it. A second review of the plan and the requirements followed, with cases R1 to R5. Each row below gives a fault that was shown with a failing case, its severity, the fix that the specification now carries (or the reason for none), and the test or run that covers it. The status of each test or run is kept in the last column and in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - Four channels complete lines into one bank on one slice edge. With writes winning the bank over the in-order read, the oldest line waits three cycles (12 to 14 cycles against 11) and delivery settles near 0.67 rows per core cycle.
     - serious
     - The delivery read has priority on a bank. One waiting line a cycle is written into the bank that the read leaves free, oldest first. Each channel gathers completed lines and drops its response ready when its buffers are full. Two lines per channel, as planned, gave 891 rows per kcycle on the workload run, so the gather holds three (run 04).
     - Bench: workload figure ``rows_per_kcycle``; latency assertion on the oldest line with a four-channel burst into one bank.
   * - D2
     - An all-dirty tile needs 32 beats on the single snoop data lane, which caps it at 0.25 rows per core cycle. Write-back before read caps it at 0.67 on the request channels.
     - serious
     - The 0.9 figure is stated for traffic with at most 25% dirty lines. No structure that keeps the write-back order reaches 0.9 with every line dirty, so the requirement is not eased.
     - Bench: workload (10% dirty) and all-dirty runs, each printing its figure.
   * - D3
     - A two-bit XOR fold of the address sends every row of a 65-line pitch to one channel, which returns 0.25 rows per core cycle.
     - serious
     - A GF(2) channel hash stated in the interface specification, checked against pitches of 1, 2^k and 2^k plus or minus 1 lines.
     - Model: hash check. Bench: 65-line pitch run with its figure.
   * - D4
     - Acks and beats held across a slice reset answer reused tracker entries and slots, writing one line's data to another's address and delivering the wrong line without error.
     - serious
     - The slice and snoop partners are reset with ``rst_slice_n`` and drop every transfer in flight. An ack for a free entry and a beat for a slot that is not waiting are dropped and flagged.
     - Bench: slice reset in mid-traffic, a descriptor in the first cycle after it, and injected stale ack and beat.
   * - D5
     - A second synchronizer let the core flush end one cycle before the snoop flops left reset. The probe pair packed in that cycle was lost, and delivery stopped.
     - serious
     - Core logic uses the divided domains' synchronizer outputs directly. ``eng_desc_ready`` stays low until all three domains have left reset.
     - Bench: each reset alone, with a descriptor offered in the first cycle after it, on both slice phases.
   * - D6
     - A reset-held phase counter ignored ``div_sync`` during power-up reset, so slice_clk started on an uncontrolled parity, leaving 39 ps for a slice output and -11 ps for a snoop output.
     - serious
     - Only ``div_sync`` clears the phase counter, no reset touches it, and ``div_sync`` is honoured during reset. The integration notes give the power-up sequence.
     - Bench: ``div_sync`` inside ``rst_core_n`` at both parities and outside reset. Four-state simulation.
   * - D7
     - The 11-cycle latency chain had no slack and left out a read register.
     - minor
     - The macro outputs feed ECC stage 1 directly, which makes the chain 8 cycles with room for one stage across the die.
     - Bench: latency assertion on the oldest line.
   * - D8
     - The cell estimate left out hold buffers at the macros' inputs and added up wrong.
     - minor
     - The estimate is 45,000 synthesized and about 52,000 placed cells at queue depth 8. The depth is set within 4 to 16 from the placed count, nearest 50,000. Fixing it at 8 regardless was not adopted, because the requirement names the depth as the sizing parameter.
     - Run: cell counts at the first synthesis and placement.
   * - D9
     - Sign-off's utilization divides by the whole core with taps, so a flow sized by ``CORE_UTILIZATION`` gives a core 9% smaller than planned.
     - minor
     - Utilization is measured by the project's own script by the plan's definition, and the outline is set explicitly.
     - Run: the floorplan check in CI.
   * - D10
     - A slice input into a core flop has 62 ps left and a snoop input -38 ps.
     - minor
     - Every slice and snoop port lands in or leaves from a slice_clk flop.
     - Run: sign-off timing in mode func.
   * - D11
     - Sixteen chains in single domains, balanced to 10%, cannot coexist with a cfg domain of about 200 flops.
     - minor
     - The cfg domain has one short chain. The core and slice chains are balanced among themselves.
     - Run: the scan check in CI and the scan shift simulation.
   * - D12
     - An aborted slot may never have been written, so its bits would log ECC errors and take the first-error capture.
     - minor
     - Aborted rows bypass ECC logging and capture.
     - Bench: the slice reset run checks the ECC counters and the capture.
   * - D13
     - The east pin capacity was compared with the track count, not with the pin placer's spacing of two tracks.
     - minor
     - The plan states the spacing. The east edge still fits, with less margin.
     - Run: pin placement at floorplan, with the pin-side check in CI.
   * - R1
     - After ``rst_core_n`` alone, acks and response beats still owed for old requests answer new requests that reuse tracker entry 5 and slot 0, writing one line's data to another's address and delivering a wrong row with good ECC.
     - serious
     - The slice and snoop partners are reset, and drop every transfer in flight, whenever ``rst_core_n`` is asserted as well as ``rst_slice_n``. The testbench partners do the same.
     - Bench: ``rst_core_n`` alone in mid-traffic, with a descriptor in the first cycle after it.
   * - R2
     - A clean ack for line A, taken on the ack lane while the dirty beats of an earlier probe of A wait on the data lane, queues its read ahead of the write-back, so the row returns stale or half-written data with good ECC.
     - serious
     - The snoop partner withholds any later ack for a line until both dirty beats of an earlier ack for it are accepted. The block processes answers in acceptance order, the data lane first within one slice edge.
     - Protocol model of the messages (the old rule gives the counterexample). Bench: dirty and clean acks racing on one line.
   * - R3
     - ``rst_slice_n`` cleared its synchronizer asynchronously, so its assertion reached running core logic between clock edges. The row counter and the slot pointer could disagree, leaving the engine waiting for a row.
     - serious
     - ``rst_slice_n`` and ``rst_cfg_n`` are sampled by flops of their own domain for assertion as well as release. Only ``rst_core_n``, which resets everything, asserts asynchronously.
     - Bench: each reset alone in mid-traffic. Sign-off: crossings.
   * - R4
     - With the engine stalled, a row read from a bank exists only on the macro outputs. A write to that bank in the next cycle changes them, and the row is lost. A model that keeps its outputs during a write hides this.
     - serious
     - A read is issued only against a credit of the output queue, so the read and ECC pipeline never stalls and every row read is captured. The single-port macro model drives the inverse of the written data after a write.
     - Bench: engine backpressure in the workload and backpressure runs.
   * - R5
     - A slice reset left a completed line in the gather. It was written after its slot had been freed and set the valid bit, and a later reuse of the slot delivered the old line with good ECC.
     - serious
     - The flush empties the gathers and the bank write registers and makes no SRAM write, and freeing a slot clears its valid bit.
     - Bench: slice reset in mid-traffic, with every later row checked.
