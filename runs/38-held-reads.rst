38: held reads moved out of the slice queues
============================================

On the branch ``slot-at-read`` a read whose slot still holds the row 256 before it waited at the head of its channel's
request queue. With the engine holding ``eng_row_ready`` low, no row is read from the reorder buffer, so such a read
never leaves, and every request queued behind it on that channel waits with it. Once the queue is full the answer
path stops, ``snp_ack_ready`` and beat 0's ``snp_data_ready`` fall, and a dirty line's write-back stays in the block
for as long as the engine stalls. The cache's fills of that line then depend on the engine.

The fix moves a held read out of its queue into a buffer of eight entries (``tsp_held_reads``), one for each row that
may be numbered beyond the 256 slots. A queue head that is a read outside the read window is taken into a free entry,
one a core cycle with the lowest channel first, and the requests behind it go on. Once an entry's row lies inside the
window, the buffer offers it to its channel's port, which sends it ahead of the queue head but never between a
write-back's two beats, nor ahead of the read that follows a write-back's beat 1 unless that read is held too. The slot is claimed when the port takes it, as
for a read from a queue. A held read is now the only request that can reach its slice out of answer order, and a
write-back of the same line that passes it gives it the written line. The interface specification (Reorder slots,
Snoop channel, Ordering and collisions) and the design review's cases S5 and S6 say so.

Test
----

The bench's ``engine_stall`` test runs ``latency_limits`` traffic with a quarter of the lines dirty and holds
``eng_row_ready`` low for 5,000 core cycles, 3,000 cycles after power-up. Every write-back must be taken by its slice
within 100 core cycles of its beat 1 on the data lane, and no ack or beat 0 may be refused for more than 64 core
cycles. It runs in the sign-off bench after ``backpressure`` with seed 5. On the branch's RTL before the fix (3914877,
built depth 4) it fails on seeds 1 to 5, for example seed 1:

.. code-block:: text

   BENCH FAIL: test engine_stall cycle 3265: engine stall: row 2590 (tile 161 index 14 address 171810db9e6f
   channel 3 slot -1)'s write-back not taken by slice 3 within 100 core cycles of beat 1 (taken at edge 3164),
   235 cycles into the hold

and seed 2 on the answer lane (``beat 0 on the data lane refused for 65 core cycles (limit 64)``). At depth 8 it fails
on seeds 2 and 3 and passes on seed 1. Main's RTL (a copy of the tree at 1a4b25a, RTL of 573806c, with this bench)
passes seeds 1 to 5 with at most 12 core cycles of refusal and 38 of a write-back in the block. The fixed RTL (91caf95)
passes seeds 1 to 5 at depth 4, with at most 10 and 32, and seeds 1 to 3 at depth 8, for example:

.. code-block:: text

   engine stall: eng_row_ready low for 5000 core cycles; longest refusal of an ack 6 and of beat 0 6 core cycles
   (limit 64); oldest write-back owed 26 core cycles after its beat 1 (limit 100)

With the sign-off bench's plusargs (``+test=backpressure,engine_stall +seed=5``) the fixed RTL reads 20 and 26 core
cycles of refusal and 60 of a write-back, main's RTL 24, 32 and 70, and the RTL before the fix fails at cycle 9927. The scoreboard lets a read pass that
may be held, that is one whose answer came while its row was 256 or more rows after the oldest row not yet delivered.

Results
-------

``signoff run signoff/tsp.toml --only bench -j 4`` at 91caf95 passes 16 of 16 items (workload 918 rows per kcycle). At
90951cd, whose RTL is that of 91caf95, ``signoff run signoff/tsp.toml --only design,coverage,mutants -j 4`` passes
design (14 of 14), coverage (3 of 3) and mutants (2 of 2). Seven of the drawn mutants lie in the new logic and all
are caught, four of them by the run of ``backpressure`` and ``engine_stall``, among them ``head_held`` stuck at 0 and the port's hold-back after a
write-back's beat 1 stuck at 0. The one survivor is a reset copy in ``tsp_clock_reset`` (survivor 16).
The throughput runs are ``python3 scripts/workload_depth.py --depth 8 --seeds 1 2 3 4 5 6 --tests
latency_limits,dirty25_any_order`` and ``--depth 16 --seeds 1 2 3 4 5 6 --tests latency_limits`` at 91caf95. The
figures before the fix are run 36's, from 2a009d7. Each cell gives rows per kcycle and the probe plus slice mean. A
mean over 220 ns puts the run outside the condition of the figure, and the test fails it.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``latency_limits``, depth 8, before
     - after
     - ``latency_limits``, depth 16, before
     - after
     - ``dirty25_any_order``, depth 8, before
     - after
   * - 1
     - 906 (219.9 ns)
     - 906 (219.9 ns)
     - 907 (219.6 ns)
     - 907 (219.6 ns)
     - 883
     - 892
   * - 2
     - 903 (220.1 ns, outside)
     - 903 (220.1 ns, outside)
     - 903 (219.8 ns)
     - 903 (219.8 ns)
     - 885
     - 885
   * - 3
     - 902 (220.1 ns, outside)
     - 902 (220.1 ns, outside)
     - 902 (220.1 ns, outside)
     - 902 (220.1 ns, outside)
     - 884
     - 893
   * - 4
     - 906 (219.5 ns)
     - 906 (219.5 ns)
     - 901 (220.1 ns, outside)
     - 901 (220.1 ns, outside)
     - 902
     - 883
   * - 5
     - 901 (220.1 ns, outside)
     - 901 (220.1 ns, outside)
     - 904 (219.8 ns)
     - 904 (219.8 ns)
     - 891
     - 889
   * - 6
     - 907 (219.6 ns)
     - 907 (219.6 ns)
     - 906 (219.7 ns)
     - 906 (219.7 ns)
     - 886
     - 894

The probe round trip reads 106.9 ns on every ``latency_limits`` run, and every seed gives the same figure and means
as before the fix. ``dirty25_any_order`` has no latency condition
(its partners answer in 9 to 36 ns), and its probe to last beat mean at the pins reads 100.4 to 104.2 ns. It moves by
up to 19 rows a seed and stays under 900 on every seed, with a mean of 889.3 against 888.5 before.

The script's summary line reports ``latency_limits`` as met at both depths and asks for the rows in ``signoff/pending``
to go. That judges the figures alone. Seeds 2, 3 and 5 at depth 8 and seeds 3 and 4 at depth 16 fail on the condition,
so the rows stay.

Cost
----

``make ci-flow NUM_CORES=4`` and ``make check-floorplan`` at 91caf95:

.. code-block:: text

   cells 17555.6 um2, macros 6781.6 um2, utilization 55.90%
   FAIL  starting utilization 55.90% (cells 17556 um2, macros 6782 um2) against 54% +- 1.5

.. list-table::
   :header-rows: 1

   * - Figure
     - 466e2d0 (run 36)
     - 91caf95
   * - synthesized cells
     - 97,476
     - 99,510
   * - DFFHQNx1 flops
     - 29,290
     - 29,805
   * - standard cells at scan size
     - 17,170 um2
     - 17,556 um2
   * - starting utilization (54% +- 1.5)
     - 55.02%
     - 55.90%, fails

The 515 new flops take 150 um2, and 456 of them are the buffer's entries (46 address bits, 9 row bits and 2 channel
bits each). The rest of the 386 um2 is the buffer's selection, the ports' multiplexers and a different mapping of
logic that the change does not touch. The cells in front of the 512 row output flops, for example, are now an AND2 and
an AO21 where an OA21 and an AO21 were. The entries alone take about 0.34 of the 0.48 points that run 36 left below
the limit. Every other item of the floorplan check passes. ``make early NUM_CORES=4`` on the same database passes
placement, exceptions, constrained and sdc.

Not run or not checked
----------------------

No placement beyond CI's global placement, timing, clock tree or route was run on 91caf95, and the new paths (a held
entry's window compare and the pick into the request ports' payload) were not timed. Gate simulation and
``make model`` were not run, and the slot window model still has no engine credit, so it cannot show
the stall. No run is known to make a write-back pass a held read of its own line, so the scoreboard's rule for that
case has not been seen to act. The four-state check on the RTL (``scripts/four_state.py``) passes. The utilization
miss is open, and CI's floorplan check fails on this branch until the outline or the change is settled.

The branch's RTL, bench and model changes up to 69383ba are kept as ``runs/38-held-reads.patch``, made by ``git diff
677d5a0 69383ba -- rtl tb proto``. It applies to 677d5a0 with ``git apply`` and holds the changes of
``runs/36-slot-at-read.patch`` as well.
