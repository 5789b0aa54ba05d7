40: the layout of the shortened slot loop
========================================

Run 40 is ``make views NUM_CORES=8`` in an empty build folder of a clean clone of 79dc622, whose RTL and flow are those
of e0f5da0 (the branch commit differs only in records and in the ECO script of run 33, which ``make views`` does not
run), started at 09:56. It is the first layout of the three cuts in the reorder slot's loop (runs/37, runs/39).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figure
     - Run 30 (573806c)
   * - synthesis
     - 09:58
     - 99,446 cells
     - 94,700
   * - detailed placement
     - 10:22
     - setup +0.2 ps at SS on placement parasitics, 0 endpoints failing; 103,997 cells, 55.25% starting utilization
     - -0.7 ps, 4 endpoints; 100,681 cells, 54.18%
   * - clock tree and its repairs
     - 11:16
     - 539 hold buffers after the tree at SS, 2,130 on core_clk paths at FF
     -
   * - global route and its repair
     - 11:34
     - setup -42.2 ps before repair, +10.1 ps after it (TNS 0); hold at FF -0.0 ps on the estimate; no slew miss
     - -94.4 ps before, +10.1 ps after
   * - detailed route
     - 13:26
     - 0 violations after pass 7 (62,515, 14,283, 11,909, 474, 24, 6 and 6 after passes 0 to 6), 1 h 51 min at 12
       threads, 41.6 GB peak
     - 1 after pass 8 (1 h 36 min)
   * - Vt-swap ECO on the route's extraction
     - 13:35
     - setup at SS -60.4 ps before, **-26.2 ps** after (TNS -46.4 ps, 3 endpoints), 1,467 swaps; hold at FF -5.3 ps
       before, +3.1 ps after; +12.2 ps at TT; no slew miss
     - -57.2 ps before, +1.8 ps after; hold -5.9 ps at FF
   * - views
     - 13:45
     - LEF, Liberty, SPEF and SDC; 3 h 50 min from the start
     - 3 h 00 min

The placement reproduces run 39's placement of 79dc622 exactly (the same report, line for line), as the flow's runs at
a fixed thread count do.

The cuts cost nothing that the flow does not repair before routing: the global route's worst setup before its repair is
half run 30's, and the repairs end at the same slack. On the route's extraction the Vt-swap ECO leaves three setup
endpoints at SS, all in mode func, on the path that the cuts' review named: a gather's line flag in the lower east
through the head's presence and the read decision to the enables of clock gate copies.

.. code-block:: text

   slow   setup core_clk  -> core_clk     50538        3      -26.2       -46.4
   u_rob.g_channel[3].u_gather.line_valid[0]$_SDFF_PP0_ -> _160010__region19/ENA (clock gating check)   -26.2 ps
       (line flag at 378.9 ps, the read decision through three AND/OR levels and 5 repeaters to 1074.6 ps)
   u_rob.g_channel[3].u_gather.line_valid[0]$_SDFF_PP0_ -> _160010__region25/ENA                        -10.6 ps

Every other clock pair meets setup at SS (core_clk to slice_clk +11.0 ps, slice_clk to core_clk +1.1 ps), and hold
meets at every corner on the ECO's extraction. A Vt swap can't take the rest, since the path is SL already; it needs
the resizing ECO or a copy of the gate's enable logic nearer the flags.

Project's checks
----------------

``make -k`` of the project's checks on the final database and the views' SPEF (13:47 to 13:55):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - passes through 16 chains on the routed netlist; the netlist with swapped inputs fails
   * - four-state
     - passes on the RTL and the routed netlist; the unreset queue count fails
   * - divider sync
     - passes on the RTL and the routed netlist; its three bad inputs fail
   * - clock report
     - passes at SS, TT and FF: core_clk 341.8 / 274.5 / 239.8 ps, skew 54.9 / 45.3 / 41.6 ps; slice_clk 343.0 ps at
       SS, cfg_clk 325.8 ps; crossings within 50.9 ps
   * - clock report on its bad input
     - **fails to show the fault as required**: the delay chain went on ``clknet_1_0__leaf_g_channel[0].u_port.slice_clk``,
       a leaf of two registers with no crossing endpoint, so the report failed on slice_clk insertion (1162.9 ps) and
       skew but not on crossing skew, which the check requires. Run 35's database gave the script a larger leaf.
   * - figures
     - SLVT 8.7% (9,595 of 110,701 cells), starting utilization 55.25%; the bad inputs fail

Not run
-------

The sign-off command, the resizing ECO for the three setup endpoints, and a choice of leaf for the clock report's
bad input that reaches a crossing. The picture is ``doc/routed_run40.png`` (``make layout-picture``).
