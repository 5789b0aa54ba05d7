30: slot hold at the latency limits, the counted row index, and hold on the divided clocks
==========================================================================================

The engine link's throughput figure holds for partner latencies up to means of 110 ns (probe round trip) and 220 ns
(probe plus slice). The bench's new ``latency_limits`` test offers traffic just inside both limits, with 10% dirty
lines, and reads 886 to 890 rows per kcycle at ``SLICE_QUEUE_DEPTH`` 8 (seeds 1 to 4) against 900. This record
covers what was measured about that miss, the RTL change that brought the starting utilization back within the
floorplan check, the flow changes for run 29's two sign-off misses, and the layout of the result.

Where a slot's time goes
------------------------

A monitor on the slot pointers (``emit`` and ``issue_ptr`` in the descriptor unit, ``advance`` and ``read_ptr`` in the
reorder buffer) was added to a work copy of the bench for these runs and is not in the tree: the bench also runs on
the netlists, which have no such signals. With the ``latency_limits`` partners at depth 8 (seeds 1 to 4, RTL of
c72e323) it read:

.. code-block:: text

   slots in use                           253.9 of 256 on average
   slot hold, line request to read        286.4 core cycles (seed 4: 284.9)
   line request to probe transfer           5.5
   probe transfer to answer transfer      122.3   (first offered at 120.1)
   answer transfer to read transfer         8.7   (clean acks 6 or 8, dirty 8 to 20)
   read transfer to last beat transfer    126.6   (first beat first offered at 122.6)
   last beat to read from the buffer       23.1   (rows whose older rows had all arrived: 8.2)

Of the 23.1 cycles after the last beat, 13.7 are the wait for an older row's data. Split by cause, the older row that
arrived last was late on its slice's response lane (15.5 cycles on average against the row that waited) and hardly
anywhere else (0.7 cycles in the block's answer-to-read path, under 0.1 in the probe path). The rest is the write
path (about 4 cycles for a lone line) and the queue of ready rows read at one per cycle.

Internal cuts tried
-------------------

Each was a work copy of the RTL with four snoop line buffers, ``latency_limits`` at depth 8, seeds 1 to 8:

.. list-table::
   :header-rows: 1

   * - Change
     - Rows per kcycle
   * - none
     - 887.8 (884 to 890)
   * - slot room taken from the read pointer after this cycle's read, one cycle sooner
     - 889.1 (887 to 893)
   * - and a freed slot given to a line request in the cycle of its read
     - 890.6 (887 to 893)
   * - and a read pushed into an empty slice queue passed straight to the port
     - 891.0 (889 to 893)

The read bypass took 0.75 cycles off the answer-to-read interval on seed 1 and added them to the response lanes'
queues and to the wait for older rows. As a bound, the first change with partner latencies 14 core cycles shorter
(snoop 99.7 ns, slices 51 slice cycles) gave 910.2 (906 to 913), and with 4 cycles shorter on the slices, with the
second change as well, 897.2 (895 to 898, seeds 1 to 4): about 1.5 rows per kcycle for each cycle. Reaching 900
would take about 8 cycles off an internal path of about 18 (5.5, 8.7 and the write path), most of it slice-edge
alignment, the tracker read and the registered ports; the cuts above found about 2. None of the changes is in the
tree. The plan's Throughput section now gives the slot count that this hold implies (261 at 0.9
rows per core cycle), and ``signoff/pending`` lists the miss.

Starting utilization
--------------------

The masks of 83a0966 took the cells to 17,461 um2 at scan size and the starting utilization to 55.69%, outside the
floorplan check's 54% +- 1.5. Three snoop line buffers in place of four (c72e323) gave 54.70% on a work copy, but the
new ``dirty25_any_order`` test, with the snoop partner offering ready answers in random order, fell from 881 to 896
to 855 to 872 rows per kcycle at depth 8 (seeds 1 to 9). The buffers went back to four in 573806c, and the slot
table's 4-bit row index for each slot (1,024 flops) became a counter at the head, since every descriptor's rows take
consecutive slots from index 0 to the row marked last. CI's floorplan flow on that RTL gives 16,803 um2 and 54.18%.
A first start of this run on c72e323 was stopped in global placement when the buffers went back.

Flow changes for run 29's misses
--------------------------------

Run 29's sign-off failed on hold at FF on two snoop data inputs (-6.5 ps) and on clock pin slew at TT on one clock
gate copy's net (77.75 ps). In aee8b2b the global route's fast-corner session repairs hold at FF on paths that start
or end on slice_clk or cfg_clk, at 15 ps, off the nets that the hold_core session lists as under 150 ps of setup
slack at SS; and a clock gate's registers are split further while a part's centre lies on a macro (run 29's copy had
registers on both sides of a reorder column and was legalized beside it). On run 29's placement the split adds 40
copies.

How the run was made
--------------------

``make views NUM_CORES=8`` in an empty build folder on a clean clone of 573806c, 14:24 to 17:24 (3 h 00 min), then
the project's checks and ``signoff run signoff/tsp.toml -j 11 --record`` from 17:29, with the clone's
``signoff/pending`` brought to d7f9510 (run 29's two rows out, a row for this route's violation in).

.. code-block:: text

   synthesis          94,700 cells, 16,803 um2 at scan size: starting utilization 54.18%
   placement          100,681 cells, 17,524 um2; setup at SS on placement parasitics -0.7 ps (4 core_clk
                      endpoints; run 29: -34.3 ps)
   clock gates        152 of 492 split, 1,152 copies
   global route       before repair: setup -94.4 ps (TNS -4,404 ps), 135 slew misses at SS
                      after setup: +10.1 ps; hold_core: hold +9.8 ps
                      slew_fast: hold +4.2 ps at FF, 35 endpoints under 15 ps, 13 hold buffers (RSZ-0064 on a
                      scan input of a slice request register); setup_final: setup +10.1 ps
   detailed route     15:31 to 17:07 (12 threads, 37.7 GB at most in the log): violations after passes 0 to 8
                      62,074 / 13,106 / 10,709 / 525 / 45 / 2 / 2 / 1 / 1; 1,101,336 um of wire, 1,478,191 vias

The one violation left is at the keep-out's west edge again:

.. code-block:: text

   Metal Spacing  obstruction / net:scan_enable_trunk_5  (95.0270, 219.9600) - (95.0400, 219.9780) on M2

The net comes up the last M3 track before the edge (x = 95.013) and turns west onto M2 through a VIA23, whose M2
enclosure ends 13 nm from the obstruction, the shape of run 28's ``_030313_``. The 2.16 um of free rows keeps cells
and their pins off the edge but not a wire's turn.

ECO on the route's extraction
-----------------------------

.. code-block:: text

   eco_vt setup at slow, before: setup WNS -57.2 ps, TNS -2568.4 ps, hold WNS -5.5 ps, slew misses 71
   eco_vt setup: 1289 cells swapped for setup, 9 drivers for data slew over 300 ps
   eco_vt setup at slow, after the slew swaps: setup WNS 1.8 ps, TNS 0.0 ps, slew misses 0
   eco_vt hold_fast: hold -5.9 ps at u_rob.g_channel[3].u_gather.first_data[60]$_DFFE_PP_/SI, no cell of the path
                     left to slow; slew misses 6 at FF
   eco_vt hold_typical: hold -9.4 ps at the same pin
   eco_vt check: 1299 swaps stand; logic cells by flavour: R 64143, L 35701, SL 8228

Setup ends at +1.8 ps at SS, under the ECO's own 10 ps margin, after six rounds. ``net9722``, driven by a BUFx10 in
SLVT already, is the wire-bound net whose loads read over 300 ps at SS and over 320 at FF.

Project's checks
----------------

Scan shift passes through the 16 chains on the routed netlist, four-state and divider sync pass, and each check's bad
input fails. The clock report passes at every corner: core_clk insertion 340.3 / 273.9 ps at SS / TT (skew -70.8 /
-55.5 ps), slice_clk 337.9 ps at SS, cfg_clk 323.5, crossing skew within 49.8 ps. The figures give 7.6% SLVT (8,228 of
108,173 cells) and the starting utilization of 54.18%, met.

Metal ECO for the violation
---------------------------

``make eco-metal`` on this route (bac0d27's ``flow/eco_metal.tcl``, ``ECO_METAL_SLEW=100000`` so that it buffers
nothing, ``ROUTE_CORES=4``) unwired ``scan_enable_trunk_5`` and put a guard on M2 from x = 94.94 to 95.04 um beside the
violation while the router ran. The router passed pin access with no DRT-1231 and read 0 violations at 10% of its
first pass, and was then killed by the machine's memory (15.9 GB in its log, beside the sign-off), 26 minutes in. A
second try alone after the sign-off, at 8 threads from 18:47, was past pin access and still in its first pass at
19:10, when the work on this run stopped. It has not been run to its end.

Sign-off
--------

``signoff run signoff/tsp.toml -j 11 --record`` from 17:29 to 18:34 ended SIGNOFF FAIL: 23 items pass, among them
clocks (16 of 16: no clock pin over 60 ps at TT), crossings, lvs, gatesim (24 of 24), equiv, power (155.5 mW), ir,
sdc, exceptions, constrained and goals; routing is open on its listed row; three items fail.

.. code-block:: text

   FAIL  slack        39 of 42 items passed
         fail hold/func/FF: -0.007576 ns, scan_in[11] to u_rob.g_channel[3].u_gather.first_data[60]$_DFFE_PP_/SI;
         1 of 60978 endpoints (SS -2.6 ps, TT -5.1 ps)
   FAIL  drc          3 of 4 items passed
         fail rule/V1.S.2: 1 at (173.83, 161.09) in tsp_top
   FAIL  electrical   11 of 13 items passed
         fail slew/func/FF: 6 pins over; worst place9719/A 0.3306 ns (at most 0.32)
   OPEN  routing      4 of 5 items passed
         fail rules/Metal_Spacing/M2: 1, scan_enable_trunk_5 at 95.034 219.969 um

Run 29's two misses are gone: no snoop data input misses hold, and no clock pin is over its slew limit. Setup is met
(+1.8 ps, the ECO's figure). The hold miss is the same kind as run 29's, on a core_clk input: a scan input's buffer
drives a long wire to a register on a late leaf, and the global route's hold_core session repaired core_clk inputs at
their constrained time, where the session after the tree moves the scan inputs 20 ps earlier; 72b5f87 does the same
at the global route, untried in a layout. The slew miss is the wire-bound net that runs 25 and 26 also had. The V1.S.2
marker is a rule that the router's own check does not hold. ``signoff/pending`` lists all four, and
``runs/signoff.csv`` holds this run's figures.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29 (83a0966)
     - Run 30 (573806c)
   * - starting utilization
     - 55.69%
     - 54.18%
   * - setup at SS, placement
     - -34.3 ps
     - -0.7 ps
   * - router's violations after its last pass
     - 0 (pass 7)
     - 1 (pass 8), at the keep-out's edge
   * - setup on the ECO's extraction, SS
     - +11.9 ps
     - +1.8 ps
   * - sign-off hold, FF
     - -6.5 ps (snp_data[112])
     - -7.6 ps (scan_in[11])
   * - clock pin slew, TT
     - 77.75 ps on 7 pins
     - under 60 ps
   * - data slew, FF
     - met
     - 330.6 ps on 6 pins
   * - drc
     - pass
     - 1 V1.S.2 marker
   * - items passing sign-off
     - 25
     - 23, routing open

Not checked: the metal ECO for the router's violation did not run to its end (above), and 72b5f87's hold change has
not been laid out.
