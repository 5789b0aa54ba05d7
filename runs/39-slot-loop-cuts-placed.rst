39: the slot-loop cuts through placement, and the sustained figure over a longer window
=====================================================================================

Run 37 left two questions about its cuts in the reorder slot's loop: whether the flow's timing-driven placement and
repair close the paths that the cuts add, and whether the seeds under 900 rows per kcycle show the block's rate or the
spread of a 60,000-cycle window. Both are answered here on the branch ``slot-loop-cuts``: 17afe03 has cuts 1 to 4 of
run 37, 79dc622 cuts 1 to 3 (the line request in the cycle of the read that frees its slot, the head's row from the bank
write register, and an empty request queue passing a push to its port flops). None of it is on main.

Placement
---------

``make place NUM_CORES=8`` in an empty build folder of a clean clone, at b17d307 (RTL of 17afe03, 08:21 to 08:53) and at
79dc622 (08:55 to 09:27), against run 30's placement of 573806c. Slack at SS on placement parasitics, from
``build/flow/reports/place_timing.txt``:

.. list-table::
   :header-rows: 1

   * - Clock pair
     - 573806c (run 30)
     - cuts 1 to 4 (17afe03)
     - cuts 1 to 3 (79dc622)
   * - core_clk to core_clk
     - -0.7 ps, 4 endpoints
     - -67.9 ps, 1,748 endpoints, TNS -49.8 ns
     - +0.2 ps
   * - core_clk to slice_clk
     - +2.3 ps
     - -70.8 ps, 1,454 endpoints, TNS -76.3 ns
     - +2.8 ps
   * - slice_clk to core_clk
     - +7.7 ps
     - +6.8 ps
     - +2.7 ps
   * - placed cells, SLVT
     - 100,681, 4.0%
     - 104,725, 5.6%
     - 103,997, 4.9%
   * - starting utilization
     - 54.18%
     - 55.18%
     - 55.25%

With cut 4 the tracker macro's output runs through the push decision to the request port flops and to the event
counters in one core cycle, and repair leaves both 70 ps short:

.. code-block:: text

   u_probe.u_tracker.u_macro/rdata_out[55] -> slc0_req_wdata[205]$_SDFFCE_PN0P_/D    -70.8 ps
       (239.8 ps clock-to-output, then the push decision and the payload enables over 22 and 9 loads)
   u_probe.u_tracker.u_macro/rdata_out[55] -> counter[95]$_SDFFE_PP0P_/D             -66.6 ps
   read_ptr[1]$_SDFFE_PN0P_ -> u_rob.u_delivery.read_tile[7]$_DFF_P_/D                 -67.9 ps

Without it, the flow closes the other three cuts at placement as it closes main: the worst paths are the delivery's
read pointer to its read registers (+0.2 ps) and a request queue's pass to its port payload (+2.8 ps). Cut 4 gave no
rows at depth 8 in run 37 (mean 902.5 before it, 901.5 after), so 79dc622 is the candidate. Its starting utilization
leaves 0.25 points of the floorplan check's 1.5.

``latency_limits`` at 79dc622
-----------------------------

Run 37 had seeds 1 to 6. Seeds 7 to 12 were added with ``python3 scripts/workload_depth.py --depth D --seeds 7 8 9 10
11 12 --tests latency_limits`` in the clone of 79dc622 (window of 60,000 core cycles):

.. list-table::
   :header-rows: 1

   * - Depth
     - Seeds 1 to 6 (run 37)
     - Seeds 7 to 12
     - Mean of 12
     - Probe plus slice, seeds 7 to 12
   * - 8
     - 907, 902, 901, 904, 898, 903
     - 901, 903, 905, 904, 904, 905
     - 903.1
     - 219.1 to 219.6 ns
   * - 16
     - 904, 905, 900, 900, 899, 905
     - 901, 902, 899, 903, 904, 901
     - 901.9
     - 219.1 to 219.7 ns

One seed of twelve misses at depth 8 and two at depth 16, by one or two rows.

The head's line from the capture flops
--------------------------------------

The one cut in the slot's loop that run 31 named and run 37 did not make was tried on 79dc622 in a work copy (the
patch ``runs/39-head-line-at-capture.patch``, made by ``git diff 79dc622 -- rtl`` in the work copy; it applies to 79dc622). When the line that completes in a gather, or waits there
for a buffer, belongs to the head's slot, the delivery reads the head in that cycle, and the bank write register takes
the line straight from the beat 0 register and the capture flops, so the line skips its gather buffer. The gather then
neither places it nor reports it done, because its slot may already belong to the row 256 behind. The sign-off bench
passes (16 of 16, workload 921). ``latency_limits`` over seeds 1 to 12:

.. list-table::
   :header-rows: 1

   * - Depth
     - Rows per kcycle
     - Mean
   * - 8
     - 905, 904, 905, 908, 902, 902, 901, 907, 903, 899, 903, 902
     - 903.4 (79dc622: 903.1)
   * - 16
     - 908, 903, 903, 903, 905, 902, 898, 901, 902, 904, 905, 904
     - 903.2 (79dc622: 901.9)

The means move by less than the spread between seeds, and a seed still misses at each depth. Each cut raises the rate
a little, the slices' response lanes then queue longer (probe plus slice up to 219.7 ns) and the rows wait longer for
older rows, which takes the cycle back. The cut was not kept, and its area was not measured.

The window
----------

Per seed, ``latency_limits`` reads 894 to 901 on main and 898 to 907 at 79dc622, a spread of 7 to 9 rows per kcycle
around means that differ by 7. The test was run with its window four times as long (240,000 core cycles from cycle
2,000, the same partners and the same latency check), in work copies of the bench, at 573806c's RTL and at 79dc622,
with ``python3 scripts/workload_depth.py --depth D --seeds ... --tests latency_limits``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Depth 8
     - Probe plus slice
     - Depth 16
     - Probe plus slice
   * - 573806c, seeds 1 to 4
     - 894, 895, 896, 893 (mean 894.5)
     - 218.1 to 218.4 ns
     - 894, 894, 892, 895 (mean 893.8)
     - 218.2 to 218.5 ns
   * - 79dc622, seeds 1 to 8
     - 903, 901, 901, 901, 901, 903, 901, 903 (mean 901.8)
     - 219.2 to 219.4 ns
     - 904, 902, 902, 901, 901, 903, 900, 902 (mean 901.9)
     - 219.1 to 219.4 ns

Over the longer window the seeds agree within 2 to 4 rows, the means are those of the short window, and every seed of
79dc622 meets 900 at both depths with the partners inside the conditions, while main misses on every seed. The bench
now has this as its own test, ``latency_limits_long`` (e9d4252), which ``make throughput-depth8`` runs beside
``latency_limits``; on main it misses and is listed in ``signoff/pending`` (893 to 896 at depth 8, 892 to 895 at depth
16). The short test stays as it is, with its listed misses.

The test of the workload already measures over 100,000 cycles. The interface specification states the figure as a
sustained rate and gives no window.

Review
------

The three cuts of 79dc622 were reviewed by cases against the interface specification and the plan, cycle by cycle,
with each case then run on a copy of the bench at 79dc622 under a checker of the slot and bank invariants (no
allocation of a slot in use except the one freed at that edge, no macro write of a free, written or aborted slot, no
macro read of an unwritten slot, one line into the head's bank register for each bypass). The cases: slot reuse at the
same edge with 256 slots in use, with aborted heads and during slice flushes (up to 449 reuses a run); a bypass followed
by a flush, swept over 96 reset positions; an engine stall of 300 to 580 cycles with the bypass armed; the head's line
completing with up to three other lines, some in its bank; a bypass while the write register holds an older line; a
response beat in the cycle its slot is read or flushed; ``SLOT_LIMIT`` at 1, 2, 3, 5, 255 and 256 and lowered under
load; the request queue's pass when empty, with one entry, through a write-back sequence and under back-pressure; 120
slice resets in full-rate traffic; and depth 8. No functional fault was found. Three findings:

.. list-table::
   :header-rows: 1

   * - Finding
     - Severity
     - Outcome
   * - The read decision and ``eng_desc_ready`` follow the gather flags of the lower east in the same cycle
     - serious unless timing closes
     - placement closes it (+0.2 ps above); the route is run 40
   * - The specification's slot rule did not say that a slot read in a cycle can be taken in that cycle, nor that
       the oldest row can come from the write register
     - minor
     - stated in the interface specification (Engine link) in e0f5da0
   * - "two or three core cycles before its probe" holds only when the partner takes each probe when first offered
     - minor
     - restated as at least two, two or three when the probe is taken at once (e0f5da0)

The surviving mutant of run 37 (``room_after_read`` stuck at 0) now fails the bench's ``slot_reuse`` test (8fa5d39),
which holds the probe of a request that waited for a slot to the edge at which the freeing row reaches ``eng_row_*``
or the one after; the mutants item catches 20 of 20 control mutants and 29 of 30 in all. The probe pipeline model
follows the queue's pass (a07ea5b) and passes, and a variant without the pass's guard fails in 12 steps.

Not checked
-----------

The order of reads at the request port flop is not in the protocol model (keeping each queued request grew the
pipeline run past 43 million states). A cfg reset during traffic was not run against the cuts. The long window was run
on seeds 1 to 8 at 79dc622 and 1 to 4 at 573806c only.
