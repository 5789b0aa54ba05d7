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
   * - R6
     - If a read held its output-queue credit from issue until the cycle after its row left (read, two ECC stages, a cycle at the head and one for the registered return), four credits would give 4 rows in 5 cycles, 0.8 rows per core cycle.
     - serious
     - None needed. The loop is four cycles: a credit taken at the issuing edge returns at the edge after the row leaves the output register, because the count of outstanding reads and the credit flop both see the pop in the same cycle (plan, section Latency of the oldest line). Four credits cover it.
     - Bench: ``peak`` (full reorder buffer, ``eng_row_ready`` high, ``eng_row_valid`` on 64 consecutive cycles) passes; ``make peak-faults`` shows it failing with three credits.
   * - R7
     - The rule that hung each SRAM clock pin on the leaf nearest the balance target could pick a leaf below a functional clock gate, where the macro gets no edge when it is only read.
     - serious
     - Only buffers reached from the root mux through buffers alone are candidates, and the tree stage traces every macro clock pin back to the root mux and stops on any gate in the way.
     - Run: the tree stage's trace (20 of 20 pins traced in run 14); ``make clock-trace-faults`` stops on a macro moved below a gate. The gate simulation on a routed netlist with this tree has not run yet.
   * - R8
     - A snoop partner that offers two acks and beat 1 as one bundle, and moves on only when all are taken, deadlocks once the answer queue fills behind the entry that waits for beat 1, if ``snp_data_ready`` follows queue space.
     - serious
     - The interface specification states that the three snoop lanes are independent. The block reserves beat 1's buffer when it takes beat 0 and holds ``snp_data_ready`` high while a beat 1 is owed.
     - Protocol model of the probe pipeline: the bundling partner deadlocks under the old ready rule and passes under the held rule. Bench: ``bundle`` (beat 1 held back 20 slice cycles), with the ``snp_data_ready`` check in every run. The former RTL raised the ready on every second edge and did not deadlock, but the check failed on it.
   * - R9
     - A 1.2 ns ``rst_slice_n`` pulse between slice edges is missed by the two sampling flops, while the partners, reset from the same pin, drop their answers. Their entries and slots are never freed.
     - serious
     - The interface specification states a minimum low time of two cycles of the domain's clock for ``rst_slice_n`` and ``rst_cfg_n`` (3.6 ns and 7.1 ns), which the integration notes repeat.
     - Bench: a width check on both resets in the reset driver; ``reset_pulse`` gives a 1.2 ns pulse in mid-traffic, which the check rejects.
   * - R10
     - Ready outputs from flops with a synchronous reset would stay high until their domain's next edge after ``rst_core_n`` falls, so a transfer could complete into a block in reset.
     - minor
     - Every ready and valid output is gated with its domain's reset level, which ``rst_core_n`` sets asynchronously. The interface specification states that a transfer within the gate's propagation delay after ``rst_core_n`` falls is void.
     - Bench: ``reset_void`` asserts ``rst_core_n`` at random points within a cycle during APB accesses and descriptor offers.
   * - R11
     - The clock budget leaves out the slice divider gate. With it, slice registers behind a functional gate sit about 35 ps later than gated core registers at SS, and padding every group to the latest mean pushes core registers over 350 ps, or else every crossing starts 35 ps apart.
     - serious
     - The budget table counts the divider gate. The gates are SLVT ICGx2 (about 22 ps at SS), and the core groups are no longer padded to the slice groups: each slice region is padded to the mean of the core registers around it.
     - Run: the clock report at every corner (runs 14 to 16). Still open: core_clk insertion at SS.
   * - R12
     - Past the root mux the slice and core trees share nothing, and balancing matches only group means, so a slice port flop 25 ps late in its tree and its core partner 25 ps early give 85 ps of crossing skew with each domain inside 80 ps. The 5 ps hold margin is smaller than the 5% derate on about 300 ps of separate clock path.
     - serious
     - The slice gate is split into regional copies at the root, each with a compact tree of its own, padded to the core registers of its region. Copies at the core tree's taps were tried and dropped (slice registers 54 ps later than core, run 14).
     - Run: crossing skew per corner (``make crossing-skew``, and the clock report on the global route). Every crossing within 80 ps at every corner on global-route parasitics (run 18: 60.3 ps at SS); not yet measured after a detailed route.
   * - R13
     - Each SRAM clock pin is 25 fF, as much as 49 register clock pins, and the hanging rule had no load limit, so a leaf with a few macros passes 60 ps of slew at TT.
     - serious
     - Every SRAM clock pin gets a buffer of its own, of the leaf buffer's kind, on the net above the chosen leaf.
     - Run: the tree stage (20 buffers), with clock-pin slew at TT in sign-off after routing (not yet run).
   * - R14
     - The hold-cell count included the 18 SRAM clock pins, and the skew between a macro's clock and its write registers' clock was not bounded.
     - minor
     - The plan counts 1,314 inputs and names RVT HB4xp67. The macro's buffer sits on the net above a leaf of ungated core registers.
     - Run: hold buffers by pin (150 on SRAM inputs in run 15).
   * - R15
     - The west strip and the north band both claimed the north-west corner, so both densities were understated.
     - minor
     - The west strip ends at y 210.6 um; its density is 54%.
     - None needed.
   * - R16
     - The gap's track count left out the M2 followpins, and the nets that must use the gap were not counted.
     - minor
     - The plan counts about 190 tracks. The count of nets that use the gap is read from the global route.
     - Run: global route (detoured nets touching the banks, runs 14 and 15).
   * - R17
     - The trunk budget gave no wire length or wire delay from the south-edge root to the far corners.
     - minor
     - The clock paths of run 14 give it: the first trunk buffer after the root driver takes 72 ps at SS on placement parasitics, and up to 82 ps on global-route parasitics (run 15).
     - Run: clock paths in the run records.
