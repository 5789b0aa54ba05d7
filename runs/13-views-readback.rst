13: crossing skew, divider sync through domain resets, and the views read back
==============================================================================

Run 11's routed database (commit bea30a7: ``build/flow/final.odb``, ``final.v`` and the views' SPEF) with the checks
and views of commit 312b2bc and the changes below, which were not yet committed when the run was made. No flow stage
was run again. The new views were written to ``build/views_check`` next to run 11's ``build/views``.

Commands:

- ``make crossing-skew CHECK_THREADS=2`` and ``make crossing-skew-faults``
- ``make divider-sync`` and ``make divider-sync-faults``
- ``make -o build/flow/final.odb -o build/flow/final.v -o build/flow/final.def -o build/flow/final.gds -o
  build/flow/route.odb -o build/views_check/tsp_top_CORNER.spef VIEWS_DIR=build/views_check NUM_CORES=2 lef liberty
  sdc``, with the SPEF files linked from run 11's views and one ``-o`` for each corner
- ``make views-readback VIEWS_DIR=build/views_check NUM_CORES=1``, with ``READBACK_CORNER=slow`` and ``fast``

Crossing skew
-------------

The clock report already timed every crossing endpoint between core_clk and slice_clk, but it named only the worst
one in each direction. It now lists the ten worst launch registers of each direction and check, with the number of
their endpoints over 80 ps, and prints a verdict for the crossings alone. ``make crossing-skew`` runs it at SS, TT
and FF on the final database with the views' SPEF and writes ``build/crossing_skew/crossing_skew.txt``.

.. code-block:: text

   slow    slice_clk -> core_clk  setup endpoints  9520  over 80 ps  1136  worst skew  -137.8 ps  limit 80  FAIL
   slow    slice_clk -> core_clk  setup  -137.8   238  u_clock_reset.u_slice_reset_sync.second_n$_DFF_PN0_/CLK to u_descriptor.addr_high[18]$_DFFE_PP_/CLK
   slow    slice_clk -> core_clk  setup   -94.0   868  g_channel[3].loaded$_SDFF_PN0_/CLK to u_probe.free_fifo[39][4]$_DFFE_PP_/CLK
   slow    slice_clk -> core_clk  hold   -112.2    22  ack_valid[1]$_SDFF_PN0_/CLK to u_probe.answer_entry[9][7]$_SDFFCE_PP0P_/CLK
   slow    core_clk  -> slice_clk hold     89.7     1  g_channel[1].u_queue.entry[3][342]$_SDFFCE_PP0P_/CLK to slc1_req_beat$_DFFE_PP_/CLK
   CROSSING SKEW FAIL

.. list-table:: Worst crossing skew, ps, limit 80 (endpoints over the limit, setup / hold)
   :header-rows: 1

   * - Corner
     - core_clk to slice_clk (1,502 endpoints)
     - slice_clk to core_clk (9,520 endpoints)
   * - SS
     - 89.7 on hold (0 / 48)
     - -137.8 (1,136 / 1,550)
   * - TT
     - 65.8 (0 / 0)
     - -109.6 (197 / 89)
   * - FF
     - 51.0 (0 / 0)
     - -92.8 (197 / 46)

The figures are run 11's, found again. At TT and FF every endpoint over the limit in the setup list starts at the
slice reset synchronizer. ``make crossing-skew-faults`` puts ten delay cells ahead of one slice_clk leaf (11
registers) and fails as it must, at -915.3 ps.

Divider sync
------------

``make divider-sync`` already ran on the RTL and on the routed netlist in run 11, but its testbench checked the phase
after ``div_sync`` in the power-up reset only. It now goes on after the release
with a reset of the slice domain alone (10 core cycles) and of the cfg domain alone (16 core cycles), each with a
``div_sync`` pulse that must be ignored, and then a reset of both divided domains with a pulse that must move the
phase. The script works out from the reset pins which pulses the interface specification honours and checks
slice_clk, cfg_clk, ``div_slice_phase`` and ``div_cfg_phase`` at every core edge against the last honoured one. A pulse
that falls where a domain enters or leaves reset is refused as undecidable.

Both runs pass, on the RTL and on run 11's routed netlist ``build/flow/final.v`` with the zero-delay models of its
ASAP7 cells and the SRAM models in ``sim/``. That netlist drives scan_out from the chains' last flops, which does not
touch the divider. The two cycle tables are the same apart from their title. From the netlist's table:

.. code-block:: text

    edge  offset div_sync taken rst_core_n rst_slice_n rst_cfg_n slice_clk cfg_clk div_slice_phase div_cfg_phase
       9                1   yes          0           0         0         x       x               x             x
      10    E0+1        0                0           0         0         -       -               0             0
      11    E0+2        0                0           0         0      rise       -               1             0
      16    E0+7        0                1           1         1         -       -               0             0
      17    E0+8        0                1           1         1      rise    rise               1             1
      29   E0+20        0                1           0         1      rise    rise               1             1
      30   E0+21        1    no          1           0         1         -       -               0             0
      31   E0+22        0                1           0         1      rise       -               1             0
      50   E0+41        1    no          1           1         0         -       -               0             0
      51   E0+42        0                1           1         0      rise       -               1             0
      75   E0+66        0                1           0         0      rise       -               1             0
      76   E0+67        1   yes          1           0         0         -       -               0             0
      77    E1+1        0                1           0         0         -       -               0             0
      78    E1+2        0                1           0         0      rise       -               1             0
      80    E1+4        0                1           1         1      rise    rise               1             1

   DIVIDER SYNC PASS (build/flow/final.v, 19 s)

``make divider-sync-faults`` fails on each bad input: ``div_sync`` after the release (``div_sync not honoured before
the reset release at edge 16``), slice_clk one core cycle late (``edge E0+1 (10): slice_clk 1, expected 0``), and a
divider that takes ``div_sync`` in a reset of either domain alone (``edge E0+22 (31): slice_clk 0, expected 1``), a new
case in ``tests/cases/divider_sync_in_one_domain_reset.patch``.

Liberty arcs
------------

OpenSTA's ``write_timing_model`` ties an arc only to a clock whose source is a port of the block, and slice_clk and
cfg_clk start at the divider gates, so in run 11 the slice, snoop and APB ports had no arcs. The models are now made
from ``flow/views_model.sdc``, which defines core_clk alone and lets it run through the divider gates, so every
register is reached from the ``core_clk`` pin with its divider's latency. Port delays, loads and derates play no part
in the model, since ``write_timing_model`` sets them aside.

.. list-table:: Pins of ``tsp_top_slow.lib`` without a timing arc
   :header-rows: 1

   * - Views
     - Pins without arcs (of 3,738)
     - Timing groups
   * - run 11
     - 3,100 (every slice, snoop and APB pin, the slice and cfg resets, test and scan pins)
     - 731
   * - run 13
     - 27 (the 22 unused ``apb_pwdata`` bits, ``scan_clk``, ``scan_en``, ``test_mode``, VDD, VSS)
     - 5,342

The typical and fast models have the same pins without arcs.

Abstract and constraints
------------------------

``write_abstract_lef -bloat_occupied_layers`` obstructed the whole outline on every layer, the process monitor's
keep-out included, so the cluster top could not have placed the monitor. The abstract now leaves the keep-out
(95.04 to 190.08 um by 210.60 to 264.60 um) open on M1 to M5 and on the threshold-voltage layers, which the script
finds from the database's placement blockage and routing obstructions. M6 to M9 stay obstructed.

``make views`` copied the constraint sources, which set a driving cell on every input and read the sign-off
procedures for the port budgets. The views now hold ``tsp_top_func.sdc`` and ``tsp_top_shift.sdc``, written in full
by OpenSTA with ``set_driving_cell`` passed over and the budgets resolved to their reference pins at SS. Read flat on
the final database, each gives the same figures as its sources at SS: mode func -743.8 ps setup (TNS -15,508.0)
and -22.8 ps hold (TNS -131.3), mode shift +844.0 ps setup and -2.4 ps hold. At FF the worst slacks agree (mode func
-363.5 and -44.6 ps, mode shift +866.9 and -7.6 ps), but the hold TNS of mode func is -35,965.1 ps against -35,673.0,
because the sources pick the register nearest the mean arrival at each corner and the written file keeps the one
picked at SS.

Read-back
---------

A stub cluster top (``tests/cases/views_readback_top.v``) instantiates the block with one input and one output of
each interface. A fresh session reads the kit's technology LEF, the block's abstract and one corner's model, links
the stub and finds the abstract's 3,738 pins in the model, and the model's in the abstract. The cluster constraints
create core_clk on the stub's clock pin (propagated), give each port its interface budget from the ideal core_clk
edge and put the divided-clock ports on their edges with multicycles of 2 and 1 (slice, snoop) and 4 and 3 (APB).
The flat session times the same ports on the final database and SPEF with the block's own clocks, with no derate or
uncertainty in either. The budgets count from the ideal edge in both, so the slacks include the block's clock
latency and are for comparison only.

.. list-table:: Slack at SS, ps: timing model / flat
   :header-rows: 1

   * - Port
     - Setup
     - Hold
   * - ``eng_desc_valid`` (in)
     - 504.1 / 504.1
     - -312.6 / -312.6
   * - ``eng_row_valid`` (out)
     - -336.2 / -337.1
     - 869.8 / 668.6
   * - ``slc0_rsp_valid`` (in)
     - 1,316.4 / 1,316.4
     - -286.4 / -286.4
   * - ``slc0_req_valid`` (out)
     - -107.3 / -108.1
     - 1,031.7 / 692.2
   * - ``snp_data_valid`` (in)
     - 1,200.2 / 1,200.2
     - -391.6 / -391.6
   * - ``snp_ack_ready`` (out)
     - -238.3 / -238.8
     - 1,109.3 / 698.3
   * - ``apb_psel`` (in)
     - 2,103.9 / 2,103.9
     - -402.1 / -402.1
   * - ``apb_pready`` (out)
     - 1,152.9 / 1,152.3
     - 787.4 / 621.9

At FF the inputs agree exactly as well, output setup agrees to within 1.0 ps, and output hold is 86.7 to 269.5 ps
higher with the model (``eng_row_valid`` 512.1 against 392.3 ps).

Input arcs are exact, because the model's setup and hold values are the port-to-register delays less the clock
latency at the register. The model gives each output one clock-to-output table, the latest, and OpenSTA uses it for
hold too, so hold at the cluster's registers behind a block output is optimistic by 166 to 411 ps at SS. With an
ideal clock at the stub, OpenSTA also drops the model's ``max_clock_tree_path`` from the clock-to-output arcs (312.1 ps
for ``eng_row_valid`` at SS, 875.1 ps with the clock propagated), so the cluster must time the block with a
propagated clock. Run 11's model gives the engine ports the same input slacks and 34.5 ps less setup slack on
``eng_row_valid``, and no path at all for the other six ports.

Not run or still open
---------------------

- Crossing skew misses the limit at every corner, worst from the slice reset synchronizer.
- Output hold from the models is optimistic, so the integration notes send hold on block outputs to flat timing.
- The written constraints keep the reference pins chosen at SS, which moves the port budgets at FF (hold TNS in mode
  func 0.8% higher than with the sources).
- The read-back at TT was not run. The views in ``build/views`` are still run 11's, and ``make views`` will write the
  new ones there.
- The former model-extraction constraints (``constraints/tsp_views.sdc``) were removed, since nothing read them.
