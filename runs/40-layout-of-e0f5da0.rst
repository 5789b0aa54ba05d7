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
     - not ended
     - 62,515 violations after pass 0, 14,283 after pass 1, 11,909 after pass 2 (pass 0 took 32 min, pass 1 26 min, at 12 threads; 39 GB in use)
     - 62,074 after pass 0, 1 after pass 8 (1 h 36 min)

The placement reproduces run 39's placement of 79dc622 exactly (the same report, line for line), as the flow's runs at
a fixed thread count do.

The cuts cost nothing that the flow does not repair before routing: the global route's worst setup before its repair is
half run 30's, and the repairs end at the same slack. The run was still in the detailed router's pass 3 when these
figures were written, and the session's stop ends it. The route restarts from ``global_route_repair.odb``, which
``make views`` keeps.

Not run
-------

The end of the detailed route, the Vt-swap ECO, the final database and the views, the project's checks (clock report,
scan shift, four-state, divider sync, figures) and the sign-off command. No setup or hold figure of this layout rests on
extracted parasitics yet.
