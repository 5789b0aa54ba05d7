18: the reorder columns 7.6 um further west
============================================

Run 17's synthesized and scan-inserted database (RTL of b9e9c0a) with ``MACRO_WEST_STRIP=32.4`` in place of
40.0, from the macros to the global route, in a folder of its own with ``NUM_CORES=4``, judged as runs 15 to
17. The setting is the default from the commit that records this run.

Cause and change
----------------

The global route of run 15 was most crowded over the east half (gather, capture flops, request queues and
the 2,580 slice pins), while the west strip had room to spare (``doc/two_columns_congestion.png``). Bank 0
now stands at x 34.56 um and bank 1 at x 68.69 um, the channel keeps its 17.41 um, and the east gains 7.6 um
across its whole height.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (global-route parasitics unless stated)
     - Run 17 (west strip 40 um)
     - Run 18 (west strip 32.4 um)
   * - placement, ideal clocks, SS
     - WNS -0.2 ps
     - WNS +0.3 ps, 98,957 cells
   * - setup after the tree's repair, SS, placement parasitics
     - +7.2 ps
     - +5.3 ps
   * - hold buffers
     - 2,926, met
     - 2,735, met
   * - global route
     - no overflow, 1,320,761 um
     - no overflow, 1,275,808 um
   * - WNS / TNS at SS
     - -187.4 / -18,841.8 ps
     - -125.3 / -8,675.0 ps
   * - worst hold at SS
     - -53.8 ps
     - +7.5 ps
   * - detoured signal nets, touching the banks, longest
     - 2,269, 370, 266 um
     - 1,886, 214, 226 um (a scan-enable leaf)
   * - core_clk insertion SS / TT / FF
     - 407.1 / 327.1 / 285.3 ps
     - 386.0 / 306.4 / 265.6 ps
   * - core_clk skew SS / TT / FF
     - 87.8 / 70.9 / 61.9 ps
     - 75.5 / 60.9 / 52.8 ps
   * - slice_clk insertion and skew at SS
     - 374.8, 79.8 ps
     - 369.3, 31.8 ps
   * - cfg_clk insertion and skew at SS
     - 366.7, 13.2 ps
     - 367.3, 2.1 ps
   * - worst crossing skew SS / TT / FF
     - 105.0 / 80.9 / 70.7 ps
     - 60.3 / 46.0 / 45.5 ps

.. code-block:: text

   worst slack max -125.29
   tns max -8675.02
   worst slack min 7.48
   u_rob.u_slots.written[81]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1195.78 1316.87 -121.09 (VIOLATED)
   slc0_req_wdata[226]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L) 2047.78 2075.98  -28.20 (VIOLATED)
   snp_probe_addr_0[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2035.20 2061.19  -25.99 (VIOLATED)

   core_clk    25751    301.1    348.8    386.0      350     75.5       80  FAIL   (SS, insertion)
   slice_clk    3029    315.0    351.5    369.3      420    -31.8       80  PASS
   slow    slice_clk -> core_clk  hold  endpoints  9520  over 80 ps     0  worst skew    60.3 ps  limit 80  PASS
   core_clk    25751    237.2    274.7    306.4      350     60.9       80  PASS   (TT)
   core_clk    25751    203.4    235.9    265.6      350     52.8       80  PASS   (FF)

Detailed route, pass 0
----------------------

``make route`` on this database at 8 threads (``NUM_CORES=8``), stopped after pass 0, whose snapshot
(``drt_snapshots/drt_iter0.odb``) was judged by ``make judge-route`` (SS, parasitics extracted from the
snapshot with the platform's rules). Pass 0 took 32 min at 40.0 GB peak, against 1 h 39 min and 42.2 GB on
the first floorplan (run 11), and left 42,881 violations against 57,157:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 42881.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    464      0    896      0    305      0     44      0
   EOL                  0   1516      0    436      0    402      0     57      0     44      0      6
   Metal Spacing     1080    772      0   2279      0    654      0    458      0    325      0     11
   Recheck             10   6278      0   4533      0   2126      0    857      0    239      0     14
   Short                0   2285     99    797     28    766    164    996     56    654     27     13
   eolKeepOut           0   9111      0   1467      0   2005      0    343      0    227      0     36

.. code-block:: text

   worst slack max -130.20
   tns max -10988.76
   worst slack min -17.88
   u_rob.u_slots.written[105]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1188.22 1318.42 -130.20 (VIOLATED)
   snp_probe_addr_0[25]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 2010.29 2071.50  -61.21 (VIOLATED)
   slc0_req_wdata[226]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L) 2014.46 2061.89  -47.43 (VIOLATED)
   u_probe.line_data[1][306]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  360.37  342.49  -17.88 (VIOLATED)

.. image:: ../doc/route_pass0.png

Most violations are on M2 (21,962) and M3 (9,512), end-of-line keep-outs and rechecks at the cells' pins,
as on the first floorplan. The router writes its violation report only at the end of the route, and the
snapshot carries no markers, so where they stand by region and by cell was not read; the next route runs
to its end or to a pass whose report is kept (``scripts/route_violations.py`` counts a report by type, layer
and region). Pass 1 was stopped after about 30 minutes, since it could not end within the time left. The extracted timing
after pass 0 agrees with the global route's (-130.2 against -125.3 ps), with the same worst paths.

What this decided
-----------------

Every clock target is met at TT and FF on global-route parasitics, and at SS every one but core_clk insertion
(386.0 ps against 350). Skew within each domain and on every crossing is within 80 ps at every corner. The
worst setup is still the slot table's decode (-121.1 ps) and then a few slice request and probe address
registers (-28 to -16 ps). The setting is kept. Pass 0 of the detailed router halves its run time and cuts its violations by a quarter
against the first floorplan, and the timing it extracts agrees with the global route's.

Not checked here: the detailed route past pass 0, hold at FF and TT on extracted parasitics, mode shift, the
gate-level runs.
