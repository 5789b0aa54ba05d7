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

What this decided
-----------------

Every clock target is met at TT and FF on global-route parasitics, and at SS every one but core_clk insertion
(386.0 ps against 350). Skew within each domain and on every crossing is within 80 ps at every corner. The
worst setup is still the slot table's decode (-121.1 ps) and then a few slice request and probe address
registers (-28 to -16 ps). The setting is kept. The detailed router was started on this database (pass 0
at 8 threads) to see where its violations stand on the new floorplan; its result is recorded when it ends.

Not checked here: detailed routing (running), extracted parasitics, mode shift, the gate-level runs.
