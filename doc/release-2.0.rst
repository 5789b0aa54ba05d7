Release 2.0
===========

Release 2.0 of Columbine-TSP (``tsp_top``) is the layout of run 35, the RTL of 573806c routed in ASAP7 and mended on its own database. It was built in two steps on a clean clone of 573806c:

1. ``make views NUM_CORES=8`` in an empty build folder (run 30, 3 h 00 min), from synthesis to the routed database and its views.
2. ``flow/eco_run30.sh`` at 5ec5016 on that database. It runs the metal ECO of run 33 (a hold cell ahead of ``scan_in[11]``'s gather register, second drivers for ``net9722`` and ``net9975``, guards at the keep-out's west edge and at one V1 via, and every net routed again from the global route's guides), then two edits by hand: the wire of the hold cell's output net, which the router had left out, and the M5 strap and cut on ``_150355__region2_clock`` of run 35. It then extracts the design again and repeats the Vt-swap ECO, the final database and the views.

The tag ``v2.0`` marks the commit that adds these notes and the updated integration notes, whose RTL, constraints and flow are those of 5ec5016. The release is not what ``make signoff`` builds from an empty folder. That target builds the route as run 30 did, whose sign-off failed on four items, and does not run ``flow/eco_run30.sh``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/tsp.toml -j 11 --record`` on run 35's database and views
     - SIGNOFF PASS: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   * - ``signoff run signoff/tsp.toml --release -j 11 --out build/signoff/tsp-release`` on the same folder
     - SIGNOFF PASS: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   * - The project's own checks on run 35's routed netlist and database
     - scan shift (16 chains), four-state and divider sync (RTL and routed netlist), the clock report at SS, TT and FF, and the figures (SLVT and starting utilization) pass, and each fails on its bad input

The lock item reads N/A because the clone holds no copy of the locked limits beside it, so the limits were not compared with the locked ones in these runs.

Signed off by ``signoff``
-------------------------

Design, structure, size, bench (16 of 16), coverage (100% of lines, 99.7% of branches), mutants (29 of 30, 20 of 20 in control), equivalence (6 of 6), ``rtl`` (7 of 7), crossings, gate simulation (24 of 24 on the routed netlist), placement, macros, grid, routing (no violation, 1,101,511 um of wire), DRC on the judged rules, LVS, parasitics, corners, electrical (no slew or capacitance over its limit), power (155.5 mW), IR drop, clocks (16 of 16), SDC, constraints, exceptions and goals pass. Setup and hold are met in both modes at every corner.

.. list-table:: Worst slack in run 35's sign-off (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +10.1
     - +130.5
     - +175.8
     - +10.3
     - +6.6
     - +3.2
   * - shift
     - +590.3
     - +674.6
     - +721.1
     - +20.5
     - +10.5
     - +3.2

.. list-table:: Other figures of run 35
   :header-rows: 1

   * - Figure
     - Limit
     - Run 35
   * - Clock pin slew at TT
     - 60 ps
     - 59.452 ps at most, 0 of 28,982 pins over
   * - Static IR drop
     - 3% per rail
     - 2.06% on VDD, 1.94% on VSS
   * - core_clk insertion at SS / TT / FF
     - 350 ps
     - 338.3 / 272.7 / 241.2 ps
   * - slice_clk and cfg_clk insertion at SS
     - 420 ps
     - 336.4 and 322.3 ps
   * - Skew within core_clk at SS
     - 80 ps
     - 71.8 ps
   * - Crossing skew between core_clk and slice_clk
     - 80 ps
     - 50.2 ps at most, at SS
   * - SLVT cells
     - 28%
     - 7.6% (8,274 of 108,176)
   * - Starting utilization
     - 54% +- 1.5
     - 54.18%
   * - Sign-off bench, workload and pitch 256
     - 900 per kcycle
     - 914 and 947 (pitch 65: 949, all-dirty: 250)

Not checked
~~~~~~~~~~~

Sign-off notes what its items leave out, and these parts were not judged in run 35:

- DRC ran its deck on 108 of the die's 540 windows, and 88,341 markers in 17 rules that stock blocks also break are not judged.
- LVS traced the GDS's metal and vias to the cells' pins, since the kit has no LVS deck, and extracted no device.
- Equivalence and the ``rtl`` item compare with ``scan_en`` at 0, and the ``rtl`` item leaves 39 of 90,494 compare points to 20,000 random cycles.
- Power uses activity from a run without cell delays, so glitch power is left out.
- The limits were not compared with the locked ones (lock N/A).
- The timing models were not compared with flat timing at TT.

Listed misses
-------------

Every layout target is met. The throughput figure of 900 rows per kcycle is missed in five bench tests, each of which stands in ``signoff/pending`` with its cause. The figures are of the RTL of 573806c.

.. list-table::
   :header-rows: 1

   * - Row
     - Traffic
     - Rows per kcycle
   * - ``throughput-depth8-latency_limits``
     - 10% dirty lines at the latency limits (partner means 106.9 ns and 217.6 to 218.4 ns), queue depth 8
     - 894 to 901 over seeds 1 to 6 (mean 896.0)
   * - ``throughput-depth16-latency_limits``
     - the same at queue depth 16 (partner means 106.9 ns and 218.1 to 218.6 ns)
     - 891 to 895 over seeds 1 to 6 (mean 893.3)
   * - ``throughput-depth8-dirty25_any_order``
     - 25% dirty lines with snoop answers in random order, queue depth 8
     - 881 to 893 over seeds 1 to 4
   * - ``throughput-depth4-dirty25``
     - 25% dirty lines at the built queue depth of 4
     - 854 to 864 over seeds 1 to 4 (940 to 947 at depth 8)
   * - ``throughput-depth4-dirty25_even``
     - every fourth line dirty at queue depth 4
     - 861 to 865 over seeds 1 to 4 (949 to 952 at depth 8)

At the latency limits the 256 reorder slots are full on nearly every cycle, and each slot is held about 38 core cycles beyond the partners' latency, so the queue depth does not help. With random answer order a late snoop answer holds the slots of every row behind it, because rows are read in order. At depth 4 a dirty line takes three entries of its channel's queue, which holds up the single write-back sequencer.

Three changes for the latency-limit rows have been tried, and none is on main. Cuts in the block's own part of the slot's loop gained about 3 rows per kcycle, on the test as it stood before its correction (run 30). Taking a slot's storage when its read is sent reached 903 to 907 but holds write-backs while the engine stalls (runs 32 and 36). Four cuts within the slot rule reached 898 to 905 at depth 8 and 900 to 905 at depth 16, with 1,394 core_clk to slice_clk endpoints under zero slack before repair (run 37).

Deliverables
------------

The views are those that ``flow/eco_run30.sh`` wrote into ``build/views/`` from run 35's final database.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``tsp_top.gds`` (the SRAMs are empty cells)
   * - Abstract
     - ``tsp_top.lef`` (3,738 pins, the keep-out open on M1 to M5)
   * - Timing models
     - ``tsp_top_slow.lib``, ``tsp_top_typical.lib``, ``tsp_top_fast.lib``
   * - Netlist
     - ``tsp_top.v``
   * - Parasitics
     - ``tsp_top_slow.spef``, ``tsp_top_typical.spef``, ``tsp_top_fast.spef``
   * - Constraints
     - ``tsp_top_func.sdc``, ``tsp_top_shift.sdc``

They were read back under a stub cluster top at SS and FF (``make views-readback``). The abstract and each model have the same 3,738 pins, and the models agree with flat timing within 1.6 ps except for hold behind an output, which they overstate by up to 149 ps, so that hold must be timed flat. The written constraints give the sources' worst and total slack, except in mode func at FF, where their reference pins, chosen at SS, give a worst hold of 2.7 ps against 1.9 ps. The integration notes give the outline, pins, supplies, clocks, resets, port timing, timing models, scan, the views and what was run, with run 35's figures. Figures that rest on the SRAM views (the macros' clock-to-output, setup and power, and so the power and IR drop) are estimates, because the kit has typical-only views of the macros.

Figures
-------

The layout figures above are from run 35: sign-off's report of the run (whose recorded figures stand in ``runs/signoff.csv``), the clock report on the views' SPEF, and the log of the project's checks. The throughput figures come from ``scripts/workload_depth.py`` at 7ea0963 (the latency-limit rows) and at 8006663 (depth 4), and from ``make throughput-depth8`` in CI on a clean clone of 8006663 (25% dirty lines at depth 8), all on the RTL of 573806c. The attempts are described in the records of runs 30, 32, 36 and 37.
