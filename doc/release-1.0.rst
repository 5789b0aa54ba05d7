Release 1.0
===========

Release 1.0 of Columbine-TSP (``tsp_top``) is the block that run 23 built: ``make signoff`` from a clean checkout of commit 7ccea61 (RTL of b9e9c0a) in an empty folder, with ``NUM_CORES=8 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record``. The tag ``v1.0`` adds only the records of that run and these notes to 7ccea61. The release is not signed off.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/tsp.toml`` in ``make signoff``
     - SIGNOFF OPEN: 25 passed; open: slack, clocks, electrical (each in ``signoff/pending``)
   * - ``signoff run signoff/tsp.toml --release`` on the same folder
     - SIGNOFF FAIL: 26 passed; failed: slack, clocks, electrical, which the release bars do not allow open
   * - The project's own checks in ``make signoff``
     - scan shift, four-state, divider sync and figures pass, each failing on its bad input; the clock report fails at SS and passes at TT and FF

``make signoff`` took 3 h 58 min from the empty folder on this machine's 15 cores: 57 min from synthesis to the repaired global route, 1 h 32 min of detailed routing at 12 threads, 10 min for the final database and the views, 1 h 13 min of sign-off and 7 min of the project's checks. It exits with status 2, from the clock report.

Signed off by ``signoff``
-------------------------

Lock, design, structure, size, bench, coverage (99.7% of lines, 99.3% of branches), mutants (29 of 30, 20 of 20 in control), equivalence (6 of 6), crossings, gate simulation (24 of 24 on the routed netlist), placement, macros, grid, routing (0 violations), DRC on the judged rules, LVS, parasitics, corners, power (155.8 mW), IR drop (2.06% on VDD, 1.98% on VSS), SDC, constraints, exceptions and goals pass. Hold passes in modes func and shift at SS, TT and FF (worst +1.0 ps).

Listed misses
-------------

Each stands in ``signoff/pending`` with its cause and the attempts made.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Run 23
   * - Setup, mode func, SS
     - not negative
     - -31.4 ps on 41 endpoints (0.353 ns in all), SRAM write data from a gather flag; met at TT and FF and in mode shift
   * - Clock pin slew at TT
     - 60 ps
     - 91.2 ps on 194 of 28,831 pins, on functional clock gate copies with 33 to 44 registers
   * - Data slew
     - 320 ps
     - 13 pins at SS, 2 at TT, 14 at FF (worst 344.5 ps at FF on a slice_clk tree net)
   * - core_clk insertion at SS (clock report)
     - 350 ps
     - 370.1 ps (mean 326.9 ps); met at TT and FF
   * - Crossing skew at SS (clock report)
     - 80 ps
     - 98.7 ps slice_clk to core_clk, 84.1 ps core_clk to slice_clk; met at TT (79.6) and FF (69.6)

Attempts behind the misses
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Attempts, each with its run
   * - Setup at SS
     - repairs in three sessions after the tree (run 22, -165.5 ps); the fast corner's hold session kept off nets that setup at SS can't spare (a0b5bd5, -68.6 ps at global route); repair on the global route's parasitics (run 23, -31.4 ps)
   * - Clock pin slew at TT
     - stronger clock buffers (run 19); the ECO's clock step, unrouted (run 21); gate copies sized one step up from their load (run 22, 11 pins); run 23 rose to 194 pins with the same tree and placement, and the cause in the routes is not read
   * - Data slew
     - the ECO's repair, unrouted (run 21); repair after the tree with ``test_mode`` freed (run 22, 139 pins); repair on the global route's parasitics (run 23, 13 pins)
   * - core_clk insertion
     - root driver and gate copies (run 08); gates cloned by region with an SLVT tree (run 14); stronger clock buffers (run 19)
   * - Crossing skew
     - slice gates by region at the trunk's taps (run 14, met in run 21); a step after the tree that delays early crossing registers, on the placement estimate only (runs/23)

Crossing skew has had two attempts, one of them not routed, and the clock pin slew's regression in run 23 has no cause yet, so for these two items the release is made short of three well-founded attempts.

Deliverables
------------

``make views`` writes them to ``build/views/`` from the final database: GDS, LEF (pins, obstructions on M1 to M7 and the keep-out, supply pins), Liberty at SS, TT and FF (one session per corner), the netlist, SPEF per corner, and SDC for modes func and shift. They were read back under a stub cluster top (``make views-readback``, runs/23). The integration notes (``doc/integration.rst``) give the outline, supplies, clocks, resets, port timing and what was run. The SRAM figures rest on typical-only views and are estimates.

Figures
-------

Every figure above is from run 23 at 7ccea61 (``runs/signoff.csv``, ``runs/23-global-route-repair.rst``), on parasitics extracted from the routed design. The throughput figures of the README come from the sign-off bench of the same run and from ``scripts/workload_depth.py`` at 8d66dda.
