29: rows short of the keep-out, and the new hash masks
======================================================

Run 28's route left two Metal Spacing violations against the keep-out's obstruction at its west edge
(x = 95.04 um), which sign-off's routing item finds and nothing else. This record covers the ECO attempts on that
route, which did not remove them, and the layout that followed: a clean clone of 83a0966, with the rows beside the
keep-out ending 2.16 um short of its west edge (57db6bb) and the channel hash's new masks (83a0966).

The two violations
------------------

Both sit in the north band's crowded corner beside the keep-out, and both are a via's metal too near the edge.

.. code-block:: text

   Metal Spacing  _030313_  (95.0270, 211.5900) - (95.0400, 211.6080) on M2
   Metal Spacing  net23031  (94.9690, 217.0560) - (95.0400, 217.0800) on M4

``_030313_`` runs on M3 at x = 95.013, the last M3 track before the edge, from y = 206.901 to 211.599, and turns
there through a VIA23 onto M2. An M3 wire on that track clears the obstruction by 18 nm, the M2 minimum, but the
VIA23's M2 enclosure reaches x = 95.027, 13 nm from it. ``net23031`` leaves the output pin of ``hold23048``, a hold
buffer at the end of its row (x = 94.93), through a VIA34 and VIA45 stack whose M4 patch ends 71 nm from the
obstruction; M4 needs 72 nm from any shape wider than 25 nm (the tech LEF's spacing table), and the obstruction is
92.88 um wide.

ECO attempts on run 28's route
------------------------------

``make eco-metal`` in run 28's clone (its ``flow/eco_metal.tcl``, bbcf638) found one net over 300 ps at FF (net10707,
301.0 ps, 29 loads), gave it a second driver, unwired it with the two nets of the router's report, and ran the
incremental global route and the detailed router. The router assigned tracks to every guide of the design (580,113
vertical wires, as in a full route) and stopped in its first pass, 8 minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rob.g_channel\[3\].u_gather.line_data\[888\]$_DFFE_PP_/SE does not have access point

A session that only unwired the two nets, with no buffer and no placement step, stopped the same way on another
scan flop's SE pin (``u_rob.u_delivery.check_data[476]``). That session's script was a trial and is not in the tree.

A reroute by hand was read from the route's shapes within 0.6 um of the first violation: every M3 track between
x = 94.761 and 95.013 carries another net across y = 210.5 to 211.6, and the track at x = 94.761, where the net
goes on north, carries ``scan_enable_trunk_6`` below y = 210.834. The turn onto M2 can't move below the keep-out's
south edge without a new path, so no local edit was tried.

The fix that followed
---------------------

Runs 24 and 25 had their one violation at the same edge (net13060, M2). The rows beside the keep-out now end
``KEEPOUT_HALO`` (2.16 um) short of its west edge, so that no pin sits within 2.16 um of the obstruction
(57db6bb). The new masks of 83a0966 change the descriptor unit's hash logic, so
both changes go into one layout from an empty folder.

How the run was made
--------------------

``make views NUM_CORES=8`` (07:04 to 10:31, 3 h 27 min) in an empty build folder on a clean clone of 83a0966, then the
project's checks. A first start on 57db6bb, with the former masks, was stopped in its tree stage when the masks
changed. Its script went on to sign-off in the new clone's build folder and left files there, so the sign-off of this
run was started again by hand at 10:51 with a fresh folder; the clone's ``signoff/pending`` and the utilization
scripts were brought to main's (959b27f), less the routing row, since the route has no violation.

Stages
------

.. code-block:: text

   synthesis          99,296 cells (bbcf638: 97,822), 17,461 um2 at scan size: starting utilization 55.69%
   placement          104,897 cells, 18,147 um2; setup at SS on placement parasitics -34.3 ps (core_clk, 33
                      endpoints, to eng_desc_ready) and -18.0 ps (core_clk to slice_clk); run 28: +1.2 ps
   global route       before repair: setup -124.6 ps (TNS -4,737 ps), 96 slew misses at SS
                      after setup: -7.1 ps; hold_core: hold +10.0 ps; slew_fast: no miss at FF;
                      setup_final: setup +10.0 ps, hold +27.9 ps, 16 slew misses at SS left to the ECO's swaps
   detailed route     08:10 to 10:08 (12 threads, peak 41.6 GB): violations after passes 0 to 7
                      61,108 / 12,591 / 10,454 / 478 / 35 / 6 / 6 / 0; 1,148,777 um of wire, 1,538,028 vias

The router met the rule in pass 7, with nothing left at the keep-out's edge (run 28: 2 after pass 10). One route
with no violation does not prove that the 2.16 um of free rows will always keep that corner clean; runs 26 and 27
had none there either, without them.

ECO on the route's extraction
-----------------------------

.. code-block:: text

   eco_vt setup at slow, before: setup WNS -39.2 ps, TNS -4445.2 ps, hold WNS 21.9 ps, slew misses 52
   eco_vt setup: 915 cells swapped for setup, 22 drivers for data slew over 300 ps
   eco_vt setup at slow, after the slew swaps: setup WNS 11.9 ps, TNS 0.0 ps, slew misses 0
   eco_vt hold_fast at fast, before: hold WNS -5.7 ps; after 1 cell swapped back and 5 slowed: hold WNS 1.2 ps
   eco_vt hold_typical at typical: hold WNS 8.5 ps, no change
   eco_vt check: 941 swaps stand; logic cells by flavour: R 67049, L 36900, SL 8695

Hold at FF ends at +1.2 ps, under the ECO's own 3 ps margin, on ``data[112]`` (a delivery register), where no cell of
the path is left to slow.

Project's checks
----------------

Scan shift passes through the 16 chains on the routed netlist, four-state and divider sync pass, and each check's
bad input fails. The clock report passes at every corner: core_clk insertion 342.7 / 272.5 / 236.5 ps at SS / TT /
FF (skew 41.7 / 33.9 / 29.5 ps), slice_clk 335.1 ps at SS, cfg_clk 323.0, crossing skew within 39.8 ps. The figures
give 7.7% SLVT (8,695 of 112,745 cells) and the starting utilization of 55.69% as the listed miss (the run's own
script, of 83a0966, failed it; ``make figures`` with the scripts of 959b27f prints it as listed).

Sign-off
--------

``signoff run signoff/tsp.toml -j 11 --record`` from 10:51 to 12:23 ended SIGNOFF FAIL on two items; the other 25
pass, routing among them (5 of 5, no violation), with drc, lvs, gatesim, equiv, electrical, power (158.3 mW), ir, sdc,
exceptions, constrained and goals.

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 1211 s
         fail hold/func/FF: -0.006532 ns (at least 0), snp_data[112] to data[112]$_DFF_P_/D; 2 of 63269 endpoints
         miss, by 0.006761 ns in all
   FAIL  clocks       14 of 16 items passed, 4885 s
         fail slew/func/TT: 77.75 ps (at most 60), u_rob.u_slots.index[478]$_DFFE_PP_/CLK; 7 of 30006 pins over
         fail slew/shift/TT: 77.75 ps (at most 60), u_rob.u_slots.index[478]$_DFFE_PP_/CLK; 7 of 30006 pins over
   PASS  routing      5 of 5 items passed, 5458 s
   SIGNOFF FAIL tsp (not signed off): 25 passed; failed: slack, clocks

The hold misses are two snoop data registers (bits 112 and 109). The port's input buffer, an RVT BUFx2, drives 16.8
and 19.7 fF of wire to the register, whose clock comes through region 5 of the slice tree at 225 ps against the
port's reference of 139 ps at FF. The Vt-swap ECO read this path at +1.2 ps on the route's own extraction, under its
3 ps margin, with no cell of the path left to slow, so the difference between its extraction and sign-off's decides
the miss. A Vt swap can't take it; a hold buffer ahead of each register can, as a metal ECO.

The clock slew misses are on ``_158651__region1_clock``, the net of one functional clock gate copy (ICGx2) in the
register channel between the reorder columns (its register ``u_rob.u_slots.index[478]`` at x = 64.4, y = 161.9 um).
The ECO never swaps clock cells, and a larger gate changes the footprint, so this too needs a metal ECO. Run 28 had
neither miss.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28 (bbcf638)
     - Run 29 (83a0966)
   * - router violations
     - 2 (keep-out's edge)
     - 0
   * - setup, sign-off
     - +9.3 ps
     - +11.9 ps
   * - hold, sign-off
     - +3.2 ps
     - -6.5 ps (2 endpoints)
   * - clock pin slew at TT
     - met
     - 77.75 ps on 7 pins
   * - sign-off
     - 26 pass, routing fails
     - 25 pass, slack and clocks fail
