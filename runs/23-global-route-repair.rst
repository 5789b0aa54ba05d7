23: repair on the global route's parasitics, and the release run
================================================================

Run 22 signed off -165.5 ps of setup at SS and 139 data slew misses. Both sat on nets that the repairs after the
tree could not see as long, because they read the placement estimate: the slice request write data paths and the
large buffered nets that the router takes round the macros. Commit 7ccea61 adds three repair sessions on the global
route's parasitics ahead of detailed routing (``flow/global_route_repair.tcl``), each ending with an incremental
global route:

- setup, SS alone: ``repair_design`` at a 10 ps slew margin, setup repair by sizing, buffering and Vt (no
  unbuffering, which would take out the hold cells of the repairs after the tree), ``repair_design`` again;
- hold_core, SS and FF loaded: hold at FF at 10 ps on core_clk paths (the divided-clock paths keep the fast
  corner's repair after the tree);
- setup_final, SS alone: setup by sizing and Vt only.

The run was ``make signoff NUM_CORES=8 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` from a clean checkout of 7ccea61
in a new, empty folder. A first start at 8dc0874 was stopped during placement once the trials below had shown the
repair.

Trials on run 22's global route
-------------------------------

The sessions were tried on run 22's ``global_route.odb`` (38b565b, the tree that run 23 rebuilds), on the global
route's estimate, before they were committed:

.. code-block:: text

   step                                    setup SS    TNS SS      hold SS   hold FF   slew misses
   as routed                               -115.7      -9,794.4    +7.6      -12.5     47
   repair_design (36 buffers)              -111.0      -9,433.6    +1.1                4
   setup repair, no unbuffering            +7.5        0           +1.1      -20.9     4
   hold at FF, FF alone, 27,833 nets kept  +7.5                              -5.7      4    (2 endpoints left)
   hold at FF, SS and FF, core_clk paths   -7.5                              +1.0      4    (501 buffers)
   setup by sizing and Vt                  +10.2       0           +27.3     +1.0      4

A hold session at FF alone, with the nets under 150 ps of setup slack at SS kept from it, left two SRAM write data
scan inputs at -5.7 ps, because the nets that it may not touch feed them. The session with both corners loaded met
hold, at the cost of 15 ps of setup at SS that sizing then recovered. Every net kept its guide (0 of 110,759 nets
without one after the incremental routes). The setup repair took 61 to 87 s.

Run 23
------

The stages before the global route gave run 22's figures (hold cells 1,267 at SS and 1,018 on core_clk paths),
and the fast corner's session kept 22,867 nets (a0b5bd5) and inserted 3,710 cells. The repair on the global
route (``build/flow/reports/global_route_repair.txt``):

.. code-block:: text

   global route repair setup at slow, before: setup WNS -68.6 ps, TNS -1799.1 ps, hold WNS 8.2 ps, slew misses 22
   global route repair setup at slow, after the incremental route (setup): setup WNS 10.2 ps, TNS 0.0 ps, hold WNS 0.4 ps, slew misses 4
   global route repair hold_core at slow fast, after the incremental route (hold_core): hold WNS 0.7 ps
   global route repair setup_final at slow, after the incremental route (setup_final): setup WNS 10.2 ps, TNS 0.0 ps, hold WNS 27.3 ps, slew misses 4

The setup session inserted 57 buffers and resized 150 cells, the hold session 516 buffers, the last session
resized 8 cells.

The detailed route (12 threads, jemalloc) went 60,998, 11,836, 9,825, 363, 32, 10, 5, 5 violations over passes 0
to 7 and 0 after pass 8, in 1 h 32 min with a peak of 40.2 GB (run 22: 42,863 after pass 0, 1 h 14 min). The
router's session crashed in its destructor again after ``route.odb`` was written, and the recipe took it:

.. code-block:: text

   /bin/bash: line 3:  6096 Segmentation fault      LIBRARY_CORNERS=slow env LD_PRELOAD=... openroad ... detail_route.run.tcl
   the router exited with status 139 after route.odb was written

``make signoff`` then ran to its end without a hand in it: 3 h 58 min from the empty folder (synthesis to the
repaired global route 57 min, detailed route 1 h 32 min, final database and views 10 min, sign-off 1 h 13 min,
the project's checks 7 min). Its exit status is 2, from the clock report's miss at SS.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN tsp (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   setup/func/SS fail -0.031402 ns (at least 0), u_rob.g_channel[1].u_gather.line_valid[2]$_SDFF_PP0_/QN to
     u_rob.u_bank1.g_word[6].u_sram.wdata[28]$_DFFE_PP_/D; 41 of 60812 endpoints miss, by 0.3528 ns in all
   slew/func/TT fail 91.243 ps (at most 60), u_rob.g_channel[2].u_gather.line_data[1400]$_DFFE_PP_/CLK; 194 of 28831 pins over
   slew/func/SS fail 13 pins over; worst slc3_req_wdata[218]$_SDFFCE_PN0P_/SI 0.3406 ns (at most 0.32),
     clkbuf_0_u_clock_reset.u_slice_gate.u_icg_region8_clock/A 0.3404 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22 (pass-6 snapshot)
     - Run 23
   * - Router violations
     - 1
     - 0
   * - Setup at SS, func
     - -165.5 ps, 253 endpoints, 14.43 ns
     - -31.4 ps, 41 endpoints, 0.353 ns
   * - Hold, worst of SS, TT and FF, both modes
     - -17.9 ps at FF (35 endpoints)
     - +1.0 ps (shift, FF)
   * - Clock pin slew at TT
     - 62.5 ps, 11 pins
     - 91.2 ps, 194 pins
   * - Data slew over 320 ps at SS
     - 139 pins, worst 483.9 ps
     - 13 pins, worst 340.6 ps
   * - Cells, cell area
     - 107,560, 18,632 um2
     - 108,280, 18,712 um2
   * - Power, IR drop (VDD, VSS)
     - 155.7 mW, 2.06%, 1.99%
     - 155.8 mW, 2.06%, 1.98%

The worst setup path starts at a gather line-valid flag and reaches the SRAM write data registers through
placement's buffers (``place8679`` drives 25 pins); the global route's estimate read +10.2 ps on the design. The
clock pins over 60 ps at TT all hang on functional clock gate copies (ICGx8DC and ICGx5) with 33 to 44 registers,
for example ``_150329__region3`` (26 pins, 91.2 ps); those nets have the same tree and the same placement as in
run 22, whose route left 11 pins over, so the difference is in their routes, which were not read further. The
data slew misses include two nets of the slice_clk tree itself (from the region 8 gate to its first buffer, and to
``clkbuf_regs_4_slice_clk``), which no data repair touches.

The project's checks in the same run: scan shift (16 chains), four-state, divider sync on the RTL and the routed
netlist, and figures pass, and each fails on its bad input; the clock report fails at SS and passes at TT and FF:

.. code-block:: text

   domain      sinks      min     mean      max   target     skew   target  result
   core_clk    25751    286.9    326.9    370.1      350     74.5       80  FAIL
   slice_clk    3029    258.5    323.0    347.3      420    -68.5       80  PASS
   cfg_clk        71    352.4    354.4    356.5      420     -1.8       80  PASS
   slow    core_clk  -> slice_clk hold  endpoints  1502  over 80 ps     4  worst skew   -84.1 ps  limit 80  FAIL
   slow    slice_clk -> core_clk  hold  endpoints  9520  over 80 ps   236  worst skew    98.7 ps  limit 80  FAIL
   typical slice_clk -> core_clk  hold  endpoints  9520  over 80 ps     0  worst skew    79.6 ps  limit 80  PASS
   fast    slice_clk -> core_clk  hold  endpoints  9520  over 80 ps     0  worst skew    69.6 ps  limit 80  PASS

The release run
---------------

``signoff run signoff/tsp.toml --release -j 5`` ran on the same folder, at the same time as the sign-off of
``make signoff``, in 1 h 18 min:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1281 s
   FAIL  slack        41 of 42 items passed, 1285 s
   FAIL  clocks       14 of 16 items passed, 4469 s
   SIGNOFF FAIL tsp (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults

The release bars fail each open item, so the three pending items fail there, and every other check passes.

Crossing skew
-------------

The crossing skew at SS reads as in run 22 (98.7 ps). Each request port's ``loaded`` flag feeds the queue's pop,
which reaches the queue's ``full`` and ``nearly_full`` flags and, through the probe unit's push gating, about 2,019
core_clk registers of every channel, with no register between. The flags of channels 1 to 3 sit on the earliest
slice_clk leaves (those of the region 6 gate), and the report credits the earliest of them with the whole cone. In
run 21 the earliest flag was channel 0's, 28 ps later. A step after the tree that delays the clock pin of each
slice_clk register that is early for its core_clk partners (``insert_buffer -load_pins`` with the tree's delay
buffer, to 45 ps inside the limit on the placement estimate, which read slice_clk pins 7 to 38 ps later than run
22's extraction) was tried on run 22's tree: 15 cells for 39 registers, and every crossing within 50 ps at SS, TT
and FF on the placement estimate, with slice_clk skew 42.8 / 44.6 / 57.7 ps. The setup repair after the tree
recovered the 61 ps that it took from the clock gate enables of the queue entries. It has not been routed.

Views read back
---------------

``make views-readback`` at SS and FF on run 23's views: the abstract and the models have the same 3,738 pins;
input setup and hold and output setup agree with flat timing within 0.8 ps; hold behind an output is optimistic
with the models (the late clock-to-output serves for hold):

.. code-block:: text

   port             SS model   SS flat   FF model   FF flat   (output hold slack, ps)
   eng_row_valid      660.9     619.1      393.4     372.5
   slc0_req_valid     569.8     506.3      343.3     301.4
   snp_ack_ready      582.7     485.8      372.5     318.3
   apb_pready         695.6     486.4      406.5     285.1

The written SDC gives the source's slack in both modes at SS; at FF in mode func the same worst hold (+1.0 ps)
and a worst setup of 169.5 against 173.6 ps.

Not run or not checked
----------------------

- The ECO (``make eco``) on this route.
- The routes of the clock gate copies whose pins went over 60 ps at TT, against run 22's.
- The crossing balance step in a whole flow.
