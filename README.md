# Columbine-TSP

Columbine-TSP is the tile streaming port that sits beside the shared cache in each core cluster of a server processor. It takes tile descriptors from the cluster's matrix engine, splits them into 64-byte line requests, probes the private caches for each line over the snoop channel, reads the line from its home cache slice over one of four slice channels, reorders the returning lines in 18 SRAMs and delivers one 512-bit row per core cycle to the engine, in order, after SEC-DED check and correction. It is one flat block, `tsp_top`, in ASAP7 at 1.125 GHz, with on-block divide-by-2 (slice_clk) and divide-by-4 (cfg_clk) clock domains and 19 SRAM macros.

![Routed design](doc/routed_run35.png)

The picture is run 35's routed design (run 30's database of 573806c after `flow/eco_run30.sh` at 5ec5016, `make layout-picture` on its final database; M1 hidden), the signed-off layout of the RTL of 573806c: the reorder buffer's 18 macros in two facing columns of nine west of the middle, the tracker in the north band, the keep-out in the north-east corner, the engine pins west, snoop pins north and slice pins east. `doc/routed_run33.png` is run 33's, before the clock strap, `doc/routed_run30.png` run 30's route before the ECO, `doc/routed_run29.png` run 29's (83a0966), `doc/routed_run28.png` run 28's (bbcf638), `doc/routed_run27.png` to `doc/routed_run20.png` are the earlier routes (RTL of b9e9c0a), `doc/route_pass0.png` run 18 after the router's first pass, `doc/routed.png` the first floorplan after one pass (run 11), and `doc/placed.png` the new floorplan placed (run 15).

## Status

The RTL changed twice after run 27, for throughput. In bbcf638 the probe unit keeps dirty lines in four snoop line buffers, takes the lowest free one for each beat 0, and opens the snoop data lane with answer queue room for its own answer alone. At the queue depth where the requirement states the figure (8) the bench's 25% dirty-line tests now reach 939 to 955 rows per kcycle; at the built depth (4) they reach 854 to 865, a miss that the interface specification states. In 83a0966 the channel hash has new masks, whose columns at any four neighbouring address bits have rank 2 and which keep the model's 1,024-row check (276 of 1,024 rows at most, pitch 31): 16-row tiles of pitch 256 lines now give 945 to 946 rows per kcycle at depth 4 (753 to 767 before), and no channel takes more than 8 of a tile's 16 rows at any power-of-two pitch. The rows beside the keep-out now end 2.16 um short of its west edge (57db6bb), where runs 24, 25 and 28 left their router violations. Run 29 is the layout of 83a0966 with that floorplan. In 573806c the slot table counts the head's row index instead of storing one for each slot (1,024 flops fewer), which brings the starting utilization to 54.18% (CI's floorplan flow), and the bench has two more throughput tests, `latency_limits` (traffic at the latency limits of the engine link) and `dirty25_any_order` (snoop answers in random order), both under 900 at depth 8 and listed in `signoff/pending`. Run 30 is the layout of 573806c, with the flow's hold repair at FF on the divided-clock paths of the global route and clock gate copies split off the macros (aee8b2b).

**Run 35** (runs/35) mends run 33's one sign-off failure on run 33's own database, in run 30's clone of 573806c. The route from the guides had drawn `_150355__region2_clock`, the net of one clock gate copy, as one chain of about 40 um round its 36 queue entry registers, whose far pins read 60.737 ps at TT. `flow/eco_run33_clock.tcl`, which `flow/eco_run30.sh` runs after the hand-drawn hold net, adds an M5 strap of 6.5 um from the net's trunk to its north cluster and cuts the chain at one M6 piece, so that the net stays a tree: its worst pin reads 42.6 ps at TT on the flow's extraction. A strap without the cut made a loop, which the delay calculator read as 63.9 ps. A first sign-off (03:23 to 04:48) passed clocks and every other item but routing, which found five M5 markers where the cut had left a via's stub and patch alone; they go in 5ec5016. The Vt-swap ECO then gives run 33's figures (setup +10.2 ps at SS, hold +3.2 ps at FF and +2.2 ps at TT, 1,346 swaps), and the project's checks pass (core_clk insertion 338.3 ps at SS, skew -71.8; crossing skew within 50.2 ps; 16 scan chains; SLVT 7.6%; starting utilization 54.18%). Its sign-off (`signoff run -j 11 --record`, 05:09 to 06:32) ended **SIGNOFF PASS**: every judged item passes, slack (setup +10.1 ps, hold +3.2 ps), clocks (16 of 16), routing, drc, lvs, electrical, gatesim, equiv, power (155.5 mW) and ir among them. `runs/signoff.csv` holds its figures. A second run with the release bars (`signoff run --release -j 11`, 06:43 to 07:57) also ended SIGNOFF PASS, with 28 items (the recorded figures compared too). Release 2.0 is this layout.

**Run 33** (runs/33) is the metal ECO on run 30's routed database, in run 30's clone of 573806c, with `flow/eco_run30.sh` at 81802a7: an HB4xp67 hold cell ahead of `scan_in[11]`'s gather register (the one endpoint under 1 ps at FF), a second driver for each of the two nets over 300 ps of slew at FF (`net9722`, `net9975`), and guards while the router runs, on M2 at the keep-out's west edge and on V1 where run 30's V1.S.2 via stood. Routes that kept the other wires stopped three times on DRT-1231 at pins that no edit had touched, so every net was unwired and routed again from the global route's guides: no violation after pass 5 (1 h 19 min at 12 threads, 42.3 GB, 1,101,505 um of wire). The router left the hold cell's two-pin output net without a wire and reported nothing; a first sign-off found it open (lvs, parasitics), and `flow/eco_run30_wire.tcl` draws it by hand on free tracks. On the new extraction the Vt-swap ECO meets setup at SS (+10.2 ps), hold at FF (+3.2 ps) and TT (+2.2 ps) and every slew limit. The project's checks pass (core_clk insertion 338.3 ps at SS, skew -71.8; crossing skew within 50.2 ps; 16 scan chains; SLVT 7.7%). Its sign-off (`signoff run -j 11 --record`, 00:48 to 02:07) ended **SIGNOFF FAIL** on one item: clocks, on clock pin slew at TT, 60.737 ps against 60 on 8 of 28,982 pins, the loads of one clock gate copy's net whose route changed in the ECO. The other 26 items pass, slack (setup +10.2 ps, hold +3.2 ps), drc, lvs, routing, electrical, gatesim, equiv, power (155.5 mW), ir and goals among them. Run 35 mends it.

**Run 30** (runs/30) is `make views` from an empty folder on a clean clone of 573806c (3 h 00 min), then the project's checks and the sign-off command. Setup on the placement's parasitics was -0.7 ps (run 29: -34.3), on the global route -94.4 ps before its repair and +10.1 ps after it. The detailed route ended after pass 8 with one Metal Spacing violation on M2 at the keep-out's west edge (`scan_enable_trunk_5`, a VIA23 turn on the last M3 track before it), 1 h 36 min at 12 threads. On the route's extraction the Vt-swap ECO meets setup at SS (+1.8 ps, 1,289 cells to SL and 9 slew drivers) and reads hold at FF at -5.9 ps on a scan input, where no cell of the path is left to slow. The project's checks pass on the routed netlist and views (core_clk insertion 340.3 ps at SS, starting utilization 54.18%). Its sign-off (`signoff run -j 11 --record`, 17:29 to 18:34) ended **SIGNOFF FAIL**: 23 items pass, clocks among them (run 29's clock slew miss is gone, and so is its snoop data hold miss); slack fails on hold in mode func on one endpoint, `scan_in[11]` to a gather register's SI (-2.6 / -5.1 / -7.6 ps at SS / TT / FF); drc on one V1.S.2 marker; electrical on data slew at FF on 6 loads of one wire-bound net (330.6 ps against 320); routing stays open on its listed row. `signoff/pending` lists the four, and `runs/signoff.csv` holds run 30's figures. A metal ECO for the router's violation (`make eco-metal` with a guard beside the edge, bac0d27) passed pin access and was killed by the machine's memory beside the sign-off; it has not run to its end. 72b5f87 moves the scan inputs 20 ps earlier in the global route's hold repair, as the repair after the tree does, and has not been laid out. That layout is not signed off.

**Run 29** (runs/29), the layout of 83a0966, is `make views` from an empty folder on a clean clone of 83a0966 (3 h 27 min), then the project's checks and the sign-off command. Setup on the global route was -124.6 ps before its repair and +10.0 ps after it. The detailed route ended with no violation after pass 7 (1 h 58 min at 12 threads, 41.6 GB peak), with nothing at the keep-out's edge. On the route's extraction the Vt-swap ECO meets setup at SS (+11.9 ps, 915 cells to SL and 22 slew drivers) and every slew limit, and reads hold at FF at +1.2 ps, under its own 3 ps margin, on `data[112]`, where no cell of the path is left to slow. The project's checks pass on the routed netlist and views (core_clk insertion 342.7 ps at SS), with the starting utilization as the listed miss. Its sign-off (`signoff run -j 11 --record`, 10:51 to 12:23) ended **SIGNOFF FAIL** on two items: slack, on hold in mode func at FF, -6.5 ps on `snp_data[112]` to `data[112]` and -0.2 ps on bit 109 (2 of 63,269 endpoints), where each input buffer drives a long wire to a snoop data register on a late region of the slice tree; and clocks, on clock pin slew at TT, 77.75 ps against 60 on 7 of 30,006 pins, on one functional clock gate copy's net in the register channel. Setup is met everywhere (+11.9 ps). The other 25 items pass, routing (no violation), drc, lvs, gatesim, equiv, electrical, power (158.3 mW), ir, sdc, exceptions, constrained and goals among them. `signoff/pending` holds rows for both misses, and `runs/signoff.csv` holds run 29's figures. That layout is not signed off.

**Run 28** (runs/28) is `make views` from an empty folder on a clean clone of bbcf638 (the flow of b24040d, which run 27 used), then the sign-off command and the project's checks side by side; it is the first layout of the current RTL. Setup on the global route was -126.5 ps before its repair (run 27: -28.6) and +10.1 ps after it. The detailed route ended after pass 10 with 2 Metal Spacing violations against the keep-out's obstruction at x = 95.04 um (runs 24 and 25 had one there, runs 26 and 27 none); the router's session then hung in its exit and was killed by hand, and `flow/detail_route.tcl` now ends the session itself once its database is marked written (beace53). On the route's extraction the Vt-swap ECO meets setup at SS (+11.6 ps, 950 cells to SL and 23 slew drivers), hold at FF (+3.2 ps) and TT (+9.6 ps) and every slew limit. The project's checks pass on run 28's routed netlist and views, the clock report included (core_clk insertion 340.9 ps at SS). Its sign-off (`signoff run --record`, 1 h 38 min) ended **SIGNOFF FAIL** on one item: routing, which finds exactly the router's 2 violations; the other 26 items pass, drc, lvs, gatesim, equiv, electrical, power, ir, clocks, sdc, exceptions, constrained and slack among them (setup +9.3 ps and hold +3.2 ps, both modes, SS, TT and FF). `signoff/pending` holds a row for the two violations, and `runs/signoff.csv` holds run 28's figures. Every layout figure in the table below that names runs 23 to 27 is of the RTL of b9e9c0a, before this change.

The layout of the RTL of 573806c is signed off by run 35 (SIGNOFF PASS, with the project's checks passing). The block still misses its throughput figure at the latency limits, at depths 8 and 16, and at 25% dirty lines with snoop answers in random order at depth 8, and the built depth's figure at 25% dirty lines; `signoff/pending` lists each with its figure and cause, so not every target is met. Release 2.0 (tag `v2.0`, `doc/release-2.0.rst`) is run 35's layout with its views and the integration notes (`doc/integration.rst`) on it, with the throughput misses listed. Release 1.0 (tag `v1.0`, `doc/release-1.0.rst`) is the block as run 23 built it. Figures name the run and commit that gave them, on parasitics extracted from the routed design unless the row says otherwise. This README's throughput figures are of the RTL of 573806c where a row names 573806c or 8006663, and of 83a0966 where a row names 83a0966 or 97d4c32 (the two give the same figures on the tests measured at both), except where a row names the former masks; its layout figures are those of the runs that each row names, run 35's and run 33's from run 30's clone of 573806c after `flow/eco_run30.sh` (81802a7, and 5ec5016 for run 35), run 30's from its clean clone of 573806c, run 29's from its clean clone of 83a0966 and run 28's from its clean clone of bbcf638 (records committed up to the commit that added each sign-off).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput at the latency limits (10% dirty, partner means 106.9 and 217.6 to 218.4 ns as the interface specification counts them), queue depth 8 | 900 per kcycle | **missed**: 894 to 901 over seeds 1 to 6 (mean 896.0), 894 to 897 over the seeds 1 to 4 of `make throughput-depth8`; the 256 slots bind, each held 38 core cycles beyond the partners' latency (the plan, Throughput); every seed reaches 900 with 6 core cycles out of each slot's loop (runs/34), and about 9 can go within the block's slice-rate ports (runs/31); listed in `signoff/pending` | `python3 scripts/workload_depth.py --depth 8 --seeds 1 2 3 4 5 6 --tests latency_limits` at 7ea0963 and `make throughput-depth8` at 6ac7270 (RTL of 573806c) |
| Sustained throughput at the latency limits, queue depth 16 | 900 per kcycle | **missed**: 891 to 895 (seeds 1 to 6, mean 893.3; partner means 106.9 and 218.1 to 218.6 ns); 8 core cycles out of each slot's loop give 902 to 909 (runs/34) | `python3 scripts/workload_depth.py --depth 16 --seeds 1 2 3 4 5 6 --tests latency_limits,dirty25_any_order` at 7ea0963 (RTL of 573806c) |
| Sustained throughput at 25% dirty lines, snoop answers in random order, queue depth 8 | 900 per kcycle | **missed**: 881 to 893 (seeds 1 to 4; three snoop line buffers, c72e323: 860 to 872); 906 to 914 at depth 16; listed in `signoff/pending` | `make throughput-depth8` in CI on a clean clone of 8006663 (RTL of 573806c); the same script at depth 16 |
| Sustained throughput at 25% dirty lines, queue depth 8 | 900 per kcycle | random dirty lines 940 to 947, every fourth line dirty 949 to 952 (seeds 1 to 4; before bbcf638: 869 to 884 and 888 to 894) | `make throughput-depth8` in CI on a clean clone of 8006663 (RTL of 573806c) |
| Sustained throughput at 25% dirty lines, queue depth 4 (built) | 900 per kcycle | **missed**: 854 to 864 and 861 to 865 (before bbcf638: 807 to 809 and 814 to 818); the four-entry slice queues hold the single write-back sequencer, since a dirty line takes three entries of its channel; listed in `signoff/pending` | `python3 scripts/workload_depth.py --depth 4 --seeds 1 2 3 4 --tests dirty25,dirty25_even` at 8006663 (RTL of 573806c; the same figures at 97d4c32) |
| 16-row tiles of pitch 256 lines, 10% dirty | 900 per kcycle | 947 in run 30's sign-off bench (RTL of 573806c, seed 2); 945 to 946 at depth 4, 944 to 949 at depth 8 (seeds 1 to 4; before 83a0966: 753 to 767 and 765 to 767, with the former masks' address bits 8 to 11 clear) | signoff bench, run 30 (clean clone of 573806c); `python3 scripts/workload_depth.py --tests pitch256,workload` at 83a0966 (depth 4) and 97d4c32 (depth 8) |
| Channel hash, tiles of power-of-two pitch | no channel above 8 of 16 rows | met at every pitch 2^k, k = 0 to 45; the 1,024-row check passes (276 of 1,024 at most, pitch 31; limit 276); the former masks had 16 rows on one channel at 2^8 and 2^9 | `python3 -m pytest -q model` at 83a0966 (88 passed) |
| Sustained throughput (workload, 10% dirty), queue depth 4 | 900 per kcycle | 914 (seed 1, signoff bench, run 30, RTL of 573806c; 914 at 83a0966 too), 907 to 914 over seeds 1 to 4, in a window of 100,000 core cycles (former masks: 906 to 915 over seeds 1 to 8) | signoff bench and `python3 scripts/workload_depth.py --depth 4 --seeds 1 2 3 4` at 83a0966; 06520be for the former masks |
| Sign-off, run 35 | SIGNOFF PASS | **SIGNOFF PASS**: 27 items pass, slack, clocks (16 of 16), routing (5 of 5), drc, lvs, electrical, parasitics, gatesim, equiv, rtl, crossings, power 155.5 mW, ir, sdc, exceptions, constrained and goals among them; lock reads N/A in the clone | `signoff run -j 11 --record`, run 35 (run 30's clone of 573806c, `flow/eco_run30.sh` at 5ec5016) |
| Clock pin slew at TT, run 35 | 60 ps | 59.452 ps at most, 0 of 28,982 pins over; `_150355__region2_clock` 42.6 ps at most after its strap and cut (run 33: 60.737 ps on 8 pins) | signoff clocks, run 35; the views' typical SPEF for the one net |
| Setup and hold, run 35 | not negative | sign-off: setup +10.1 ps, hold +3.2 ps, both modes, SS, TT and FF; the ECO's extraction: setup +10.2 ps at SS, hold +3.2 ps at FF and +2.2 ps at TT (1,346 swaps) | `runs/signoff.csv` and `build/flow/logs/eco_vt_*.log`, run 35 |
| Clock report, run 35 | 350 ps core_clk, 420 ps divided; 80 ps skew and crossing skew | core_clk max 338.3 / 272.7 / 241.2 ps at SS / TT / FF, skew -71.8 / -55.9 / -47.9; slice_clk 336.4, skew 65.8; cfg_clk 322.3; crossing skew within 50.2 ps at SS: every item passes | `make clock-report` on the views' SPEF, run 35 |
| Scan shift, four-state, divider sync, figures, run 35 | pass, with each bad input failing | all pass on the routed netlist (16 chains; SLVT 7.6%, 8,274 of 108,176 cells; starting utilization 54.18%) | `make -k` of the project's checks, run 35 |
| Sign-off bench, run 35 | 900 per kcycle (workload, pitch 256) | workload 914, pitch 256 947, pitch 65 949, all-dirty 250 per kcycle (16 of 16 tests pass) | signoff bench, run 35 (RTL of 573806c) |
| Sign-off, run 33 | SIGNOFF PASS | **SIGNOFF FAIL**: 26 items pass (slack, drc, lvs, routing, electrical, parasitics, gatesim, equiv, rtl, crossings, power 155.5 mW, ir, sdc, exceptions, constrained, goals among them); clocks fails on clock pin slew at TT, **60.737 ps** against 60 on 8 of 28,982 pins (`_150355__region2_clock`), mended in run 35 | `signoff run -j 11 --record`, run 33 (run 30's clone of 573806c, `flow/eco_run30.sh` at 81802a7) |
| Detailed routing, run 33 | no violation | 0 after pass 5 (62,483 after pass 0), every net routed again from the guides, 1 h 19 min at 12 threads, 42.3 GB, 1,101,505 um of wire; signoff routing passes (5 of 5); one net left unwired by the router and drawn by hand before the sign-off | `build/flow/logs/eco_metal.log` and signoff routing, run 33 |
| Sign-off, run 30 | SIGNOFF PASS | **SIGNOFF FAIL**: 23 items pass (clocks, crossings, lvs, gatesim, equiv, power, ir, sdc, exceptions, constrained, goals among them); slack fails on hold at FF in mode func, -7.6 ps on `scan_in[11]` to a gather register's SI (1 endpoint; -2.6 at SS, -5.1 at TT); drc on one V1.S.2 marker at (173.83, 161.09) um; electrical on data slew at FF, 330.6 ps on 6 pins of one net; routing open on its listed row (1 violation); setup +1.8 ps; power 155.5 mW; 1,101,300 um of wire | `signoff run signoff/tsp.toml -j 11 --record`, run 30 (clean clone of 573806c, empty folder) |
| Setup and hold on the ECO's extraction, run 30 | not negative | setup +1.8 ps at SS (before the ECO -57.2 ps, TNS -2,568 ps; 1,289 cells to SL, 9 slew drivers), hold -5.9 ps at FF and -9.4 ps at TT on `first_data[60]`/SI, no cell of the path left to slow; 6 data slew misses at FF | `build/flow/reports/eco_vt.txt`, run 30 (clean clone of 573806c, empty folder) |
| Detailed routing, run 30 | no violation | **1** Metal Spacing violation on M2 against the keep-out's west edge (scan_enable_trunk_5) after pass 8 (62,074 after pass 0), 1 h 36 min at 12 threads, 1,101,336 um of wire, 1,478,191 vias; listed in `signoff/pending` | `build/flow/reports/detail_route_drc.rpt`, run 30 (clean clone of 573806c, empty folder) |
| Clock report, run 30 | 350 ps core_clk, 420 ps divided; 80 ps skew and crossing skew | core_clk max 340.3 / 273.9 ps at SS / TT, skew -70.8 / -55.5; slice_clk 337.9 ps at SS, cfg_clk 323.5; crossing skew within 49.8 ps: every item passes | `make clock-report` on the views' SPEF, run 30 (clean clone of 573806c, empty folder) |
| Scan shift, four-state, divider sync, figures, run 30 | pass, with each bad input failing | all pass on the routed netlist (16 chains; SLVT 7.6%, 8,228 of 108,173 cells; starting utilization 54.18%) | `make -k` of the project's checks, run 30 (clean clone of 573806c, empty folder) |
| Setup and hold on the ECO's extraction, run 29 | not negative | setup +11.9 ps at SS (before the ECO -39.2 ps, TNS -4,445 ps), hold +1.2 ps at FF (1 cell swapped back, 5 slowed) and +8.5 ps at TT; no slew or capacitance miss at SS, TT or FF | `build/flow/reports/eco_vt.txt`, run 29 (clean clone of 83a0966, empty folder) |
| Detailed routing, run 29 | no violation | 0 after pass 7 (61,108 after pass 0), 1 h 58 min at 12 threads, 41.6 GB peak, 1,148,777 um of wire, 1,538,028 vias | `build/flow/reports/detail_route_drc.rpt`, run 29 (clean clone of 83a0966, empty folder) |
| Clock report, run 29 | 350 ps core_clk, 420 ps divided; 80 ps skew and crossing skew | core_clk max 342.7 / 272.5 / 236.5 ps at SS / TT / FF, skew 41.7 / 33.9 / 29.5; slice_clk 335.1 ps at SS, skew 51.7; cfg_clk 323.0; crossing skew within 39.8 ps: every item passes | `make clock-report` on the views' SPEF, run 29 (clean clone of 83a0966, empty folder) |
| Scan shift, four-state, divider sync, figures, run 29 | pass, with each bad input failing | all pass on the routed netlist (16 chains; SLVT 7.7%); the starting utilization is the listed miss (55.69%) | `make -k` of the project's checks, run 29 (clean clone of 83a0966, empty folder); `make figures` with the scripts of 959b27f |
| Sign-off, run 29 | SIGNOFF PASS | **SIGNOFF FAIL**: 25 items pass (routing with no violation, drc, lvs, gatesim, equiv, electrical among them); slack fails on hold at FF in mode func, -6.5 ps (`snp_data[112]` to `data[112]`) and -0.2 ps (bit 109); clocks fails on clock pin slew at TT, 77.75 ps on 7 pins; setup +11.9 ps; power 158.3 mW; 1,148,800 um of wire | `signoff run signoff/tsp.toml -j 11 --record`, run 29 (clean clone of 83a0966, empty folder) |
| Cells, run 30 | about 100,000 placed (corrected plan) | 94,700 synthesized; 100,681 placed; 108,173 logic cells after the ECO (R 64,143, L 35,802, SL 8,228: 7.6% SLVT); 18,822 um2 routed | run 30 (clean clone of 573806c, empty folder) |
| Cells, run 29 | about 100,000 placed (corrected plan) | 99,296 synthesized; 104,897 placed; 112,644 logic cells after the ECO (R 67,049, L 36,900, SL 8,695: 7.7% SLVT) | run 29 (clean clone of 83a0966, empty folder) |
| Setup and hold on the ECO's extraction, run 28 | not negative | setup +11.6 ps at SS (before the ECO -36.3 ps, TNS -1,240 ps), hold +3.2 ps at FF (3 cells slowed) and +9.6 ps at TT; no slew or capacitance miss at SS, TT or FF | `build/flow/reports/eco_vt.txt`, run 28 (clean clone of bbcf638, empty folder) |
| Detailed routing, run 28 | no violation | **2** Metal Spacing violations against the keep-out's obstruction at x = 95.04 um (M4 net23031, M2 _030313_) after pass 10 (62,781 after pass 0), 1 h 58 min at 12 threads, 41.6 GB peak, 1,135,817 um of wire, 1,520,807 vias | `build/flow/reports/detail_route_drc.rpt`, run 28 (clean clone of bbcf638, empty folder) |
| Clock report, run 28 | 350 ps core_clk, 420 ps divided; 80 ps skew and crossing skew | core_clk max 340.9 / 272.8 / 237.5 ps at SS / TT / FF, skew 48.6 / 41.3 / 37.4; slice_clk 339.0 ps at SS, skew 64.0; cfg_clk 327.8; crossing skew within 39.5 ps at SS: every item passes | `make clock-report` on the views' SPEF, run 28 (clean clone of bbcf638, empty folder) |
| Scan shift, four-state, divider sync, figures, run 28 | pass, with each bad input failing | all pass on the routed netlist (16 chains; SLVT 6.9%, starting utilization 55.40%) | `make -k` of the project's checks, run 28 (clean clone of bbcf638, empty folder) |
| Sign-off, run 28 | SIGNOFF PASS | **SIGNOFF FAIL**: 26 items pass; routing fails on 2 Metal Spacing violations at the keep-out's edge; setup +9.3 ps, hold +3.2 ps in both modes at SS, TT and FF; power 158.2 mW; 1,135,800 um of wire | `signoff run signoff/tsp.toml -j 11 --record`, run 28 (clean clone of bbcf638, empty folder) |
| Cells, run 28 | about 100,000 placed (corrected plan) | 97,822 synthesized; 103,821 placed; 111,761 logic cells after the ECO (R 66,878, L 37,117, SL 7,766: 6.9% SLVT) | run 28 (clean clone of bbcf638, empty folder) |
| Throughput (workload, 10% dirty) at queue depth 8 | 900 per kcycle | 909 to 914 (seeds 1 to 4; former masks: mean 910.1, lowest 907 over seeds 1 to 8) | `scripts/workload_depth.py --depth 8 --seeds 1 2 3 4` at 97d4c32 (RTL of 83a0966); 06520be for the former masks |
| All-dirty tiles | own figure (at most 250 by the snoop data lane) | 250 per kcycle (run 23: 247) | signoff bench, run 30 (clean clone of 573806c) |
| 65-line row pitch | own figure | 949 per kcycle (run 23: 944) | signoff bench, run 30 (clean clone of 573806c) |
| Oldest line's last beat to row output | at most 11 core cycles | 8, asserted in every run; equal to a lone line's with a younger line waiting for the bank | the figure from the signoff bench at b9e9c0a; the assertion held in the signoff bench, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Peak delivery | one row per core cycle | 64 consecutive rows from a full reorder buffer, asserted | signoff bench, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) (`peak`) |
| Mutants caught | at least 85%, 70% in control | 29 of 30, 20 of 20; the survivor is a reset copy whose term is redundant (below) | signoff mutants in CI's `make ci` on a clean clone of 97d4c32 |
| Coverage | 90% of lines and of branches | 100% of lines (702 of 702), 99.7% of branches (294 of 295; not `tsp_descriptor.sv:116`) | signoff coverage in CI's `make ci` on a clean clone of 97d4c32 |
| Equivalence, RTL to the netlist | proven | 6 of 6 on the routed netlist | signoff equiv, run 25 (0998d4f on run 24's route; clean checkout of 09c07e4, RTL of b9e9c0a) |
| Gate simulation (bench on the netlists) | every run passes | 24 of 24 on the routed netlist with gated and buffered scan_out | signoff gatesim, run 25 (0998d4f on run 24's route; clean checkout of 09c07e4, RTL of b9e9c0a) |
| Setup at global route, SS | not negative | -68.6 ps as routed (TNS -1,799 ps); +10.2 ps after the repair on its parasitics (TNS 0, 4 slew misses), hold at FF +0.7 ps on its estimate | `build/flow/reports/global_route_repair.txt`, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Hold buffers | few, converged at FF | 6,511: after the tree 1,267 at SS, 1,018 on core_clk paths, 3,710 on divided-clock paths; 516 on the global route; every session met on its estimate but the divided-clock session at FF (RSZ-0064) | run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Setup and hold, routed, extracted parasitics | not negative | func: setup -31.4 ps at SS (41 endpoints, 0.353 ns in all; SRAM write data from a gather flag), +123.7 ps at TT, +173.6 ps at FF; hold +21.6 / +13.4 / +1.0 ps at SS / TT / FF. shift: setup met (+565.7 ps at SS), hold as in func | signoff slack, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Setup and hold on the ECO's extraction, run 26 | not negative | setup +10.6 ps at SS after 507 cells swapped to SL, hold +3.2 ps at FF after 11 cells slowed, +13.0 ps at TT | `build/flow/logs/eco_vt_*.log`, run 26 (c104a8f, RTL of b9e9c0a, empty folder) |
| Setup and hold, routed, run 25 | not negative | met in both modes at SS, TT and FF: setup +17.5 ps, hold +3.6 ps (sign-off's worst figures); on the ECO's extraction setup +14.3 ps at SS, hold +3.7 ps at FF after 6 cells slowed for hold | signoff slack, run 25 (0998d4f on run 24's route; clean checkout of 09c07e4, RTL of b9e9c0a); `build/flow/reports/eco_vt.txt` |
| Insertion delay | 350 ps core_clk, 420 ps divided | core_clk max 370.1 / 293.8 / 255.7 ps at SS / TT / FF (mean 326.9 / 259.4 / 223.8); slice_clk 347.3 / 272.5 / 241.1; cfg_clk 356.5 / 269.1 / 221.4 | `make clock-report` on the views' SPEF, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Insertion delay, run 26 | 350 ps core_clk, 420 ps divided | core_clk max 339.9 / 273.2 / 239.3 ps at SS / TT / FF (mean 305.1 / 241.5 / 208.2): met at every corner; slice_clk 320.5 / 250.0 / 215.8; cfg_clk 335.0 / 255.5 / 212.4 | `make clock-report` on the views' SPEF, run 26 (c104a8f, RTL of b9e9c0a, empty folder) |
| Insertion delay, run 25 | 350 ps core_clk, 420 ps divided | core_clk max 377.5 / 301.3 / 260.4 ps at SS / TT / FF (mean 335.6 / 268.4 / 233.0): misses at SS; slice_clk 352.2 / 273.5 / 232.9; cfg_clk 350.4 / 264.9 / 218.1 | `make clock-report` on the views' SPEF, run 25 (0998d4f on run 24's route; clean checkout of 09c07e4, RTL of b9e9c0a) |
| Skew within a domain, run 26 | 80 ps | core_clk 47.9 / 40.4 / 38.9 ps at SS / TT / FF; slice_clk -44.8 / -30.5 / -27.1; cfg_clk within 2.7 | `make clock-report` on the views' SPEF, run 26 (c104a8f, RTL of b9e9c0a, empty folder) |
| Skew within a domain | 80 ps | core_clk 74.1 / 58.3 / 48.6 ps at SS / TT / FF; slice_clk 29.8 / 29.6 / 31.7; cfg_clk within 2.5 | `make clock-report` on the views' SPEF, run 25 (0998d4f on run 24's route; clean checkout of 09c07e4, RTL of b9e9c0a) |
| Crossing skew, run 26 | 80 ps | met at every corner: at SS 39.3 ps slice_clk to core_clk (9,520 endpoints), -37.4 ps core_clk to slice_clk (1,502); within 35.5 at TT and 36.3 at FF | `make clock-report` on the views' SPEF, run 26 (c104a8f, RTL of b9e9c0a, empty folder) |
| Skew between core_clk and slice_clk on crossings | 80 ps | met at every corner: at SS 49.8 ps slice_clk to core_clk (9,520 endpoints), -47.5 ps core_clk to slice_clk (1,502); within 43.5 at TT and 46.1 at FF (run 23: 98.7 ps at SS) | `make clock-report` on the views' SPEF, run 25 (0998d4f on run 24's route; clean checkout of 09c07e4, RTL of b9e9c0a) |
| Scan shift through every chain | every chain shifts | 16 chains pass on the routed netlist | `make scan-shift`, run 25 (0998d4f on run 24's route; clean checkout of 09c07e4, RTL of b9e9c0a) |
| No unknown control output after reset (four-state) | none | passes on the RTL and the routed netlist | `make four-state`, run 25 (0998d4f on run 24's route; clean checkout of 09c07e4, RTL of b9e9c0a) |
| Divided clocks' phase after div_sync | as the interface specifies | passes on the RTL and on the routed netlist, through resets of each domain | `make divider-sync`, run 25 (0998d4f on run 24's route; clean checkout of 09c07e4, RTL of b9e9c0a) |
| Starting utilization, plan's definition | 54% (the project's check allows 1.5 points) | 54.18% at the floorplan of 573806c (cells 16,803 um2 at scan size, with the head's row index counted); 55.69% at 83a0966 (run 29), 55.40% at bbcf638 (run 28), 53.98% at the freeze's outline (run 17). The die is at 50,295 um2 of the 50,300 allowed | CI's `make check-floorplan` on a clean clone of 8006663 and run 30 (573806c); run 17 at f2afb64 |
| Die area | at most 50,300 um2 | 50,295 um2 (190.08 x 264.60 um) | outline of 25e14d3, fixed in `flow/config.mk` since 38f3d3b |
| SLVT share of cells | at most 28% | 7.2% of cells (7,712 of 106,631), routed, after the Vt-swap ECO | `make figures`, run 25 (0998d4f on run 24's route; clean checkout of 09c07e4, RTL of b9e9c0a) |
| Cells | about 100,000 placed (corrected plan) | 94,600 synthesized; 108,280 after routing (cell area 18,712 um2) | b9e9c0a synthesis; signoff figures, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Global route | no overflow | none, after the repair's incremental routes as well | run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Detailed routing | no violation | 0 after the router's pass 8 (60,998 after pass 0), 1 h 32 min at 12 threads, 40.2 GB peak, 1,097,528 um of wire, 1,402,684 vias | signoff routing, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Detailed routing, run 26 | no violation | 0 after the router's pass 8 (57,425 after pass 0), 1 h 51 min at 12 threads, 40.4 GB peak, 1,102,364 um of wire, 1,457,079 vias | `build/flow/logs/detail_route.log`, run 26 (c104a8f, RTL of b9e9c0a, empty folder) |
| Detailed routing, run 24 and 25 | no violation | 1 (M2 spacing at the keep-out's edge, net13060) after pass 8, 2 h 51 min at 12 threads, 40.3 GB peak; signoff routing on run 25 finds the same one and nothing else | `detail_route_drc.rpt`, run 24, clean checkout of 09c07e4 (RTL of b9e9c0a); signoff routing, run 25 (0998d4f on run 24's route; clean checkout of 09c07e4, RTL of b9e9c0a) |
| DRC, LVS | clean | signoff drc passes (3 of 3; 76,766 markers of stock-block rules not judged), signoff lvs passes (7 of 7), signoff routing passes (5 of 5) | run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| DRC, LVS, run 25 | clean | signoff drc passes on the judged rules (85,519 markers of 16 stock-block rules not judged; 108 of 540 windows), signoff lvs passes; both items fail only on their pending rows, now removed (run 24: 22 wires missing from the GDS and six judged rules, from the ECO's extraction) | run 25 (0998d4f on run 24's route; clean checkout of 09c07e4, RTL of b9e9c0a) |
| Power and IR drop | 3% static drop per rail | 155.8 mW from the workload's activity, signoff ir passes (run 25 (0998d4f on run 24's route; clean checkout of 09c07e4, RTL of b9e9c0a)); static drop 2.06% on VDD (14.5 mV), 1.98% on VSS (run 23) | signoff power and ir, run 25 (0998d4f on run 24's route; clean checkout of 09c07e4, RTL of b9e9c0a); run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Clock pin slew at TT | 60 ps at TT on clock pins | passes: signoff clocks 16 of 17, the one miss the stale pending row, now removed (run 23: 91.2 ps on 194 of 28,831 pins) | signoff clocks by `signoff run --only` at patience 8, run 25 (0998d4f on run 24's route; clean checkout of 09c07e4, RTL of b9e9c0a) |
| Data slew, run 27 | 320 ps on data pins | signoff electrical: every slew, capacitance and fanout item passes in both modes at SS, TT and FF; the ECO's sessions read no miss at FF or TT, and at SS 70 pins over its 300 ps on the route, none after 22 driver swaps | signoff electrical by `signoff run --only electrical,routing`, run 27 (b24040d, RTL of b9e9c0a, empty folder); `build/flow/logs/eco_vt_*.log` |
| Detailed routing, run 27 | no violation | signoff routing passes (5 of 5), 1,102,700 um of wire | signoff routing by `signoff run --only electrical,routing`, run 27 (b24040d, RTL of b9e9c0a, empty folder) |
| Setup and hold on the ECO's extraction, run 27 | not negative | setup +10.1 ps at SS after 601 cells swapped to SL, hold +3.0 ps at FF after 11 cells slowed, +10.4 ps at TT | `build/flow/logs/eco_vt_*.log`, run 27 (b24040d, RTL of b9e9c0a, empty folder) |
| Data slew on the global route's estimate at FF, run 27 | 320 ps on data pins (the flow's repair at FF holds 256) | before the FF session: 283.3 ps worst, on net9038 (run 26's miss, 329.7 ps extracted); the session found that one net over its 256 ps target and buffered it (1 buffer), and reads no miss over 320 after it; setup at SS +10.1 ps after the final session | `build/flow/reports/global_route_repair.txt` and a session of one corner at FF, run 27 (b24040d, RTL of b9e9c0a, empty folder) |
| Data slew, run 26 | 320 ps on data pins | none at SS (54 misses on the route, all taken by the ECO's driver swaps) or TT; 7 pins at FF on net9038 (30 loads, SL driver), 329.7 ps; read by the ECO and a session of one corner at FF on the route's extraction | `build/flow/logs/eco_vt_*.log`, run 26 (c104a8f, RTL of b9e9c0a, empty folder) |
| Data slew, run 25 | 320 ps on data pins | none at SS; 4 pins at TT (320.9 ps), 28 at FF (333.4 ps), both modes, on net15684 and net7229 (SL drivers) | signoff electrical, run 25 (0998d4f on run 24's route; clean checkout of 09c07e4, RTL of b9e9c0a) |

### RTL freeze

The RTL was frozen at 25e14d3 and changed after it, each time with the reason from a report in the commit: 8d66dda (engine outputs from flops, slice reset copies by region, snoop beat 1 reserved), b9e9c0a (core reset copies by region) bbcf638 (four snoop line buffers and the data lane's room rule, for throughput at 25% dirty lines; 97,822 synthesized cells in run 28, against 94,600 at b9e9c0a), 83a0966 (the channel hash's masks) and 573806c (the head's row index counted instead of stored in each slot, for the starting utilization; 94,700 synthesized cells in run 30). The outline of 25e14d3 is unchanged (core 185.76 x 260.28 um, die 190.08 x 264.60 um, keep-out 92.88 x 51.84 um, fixed in `flow/config.mk`). The requirement's estimate of about 50,000 cells was corrected by the first synthesis (run 01): about 95,000 synthesized and 100,000 placed at `SLICE_QUEUE_DEPTH` = 4, with no unit shrunk and no logic added.

### Closed and open

Closed on the current RTL (573806c) by run 35 (run 30's route after `flow/eco_run30.sh` at 5ec5016, that is run 33's metal ECO and the clock strap): the sign-off command gives SIGNOFF PASS, with setup and hold in both modes at SS, TT and FF, clock pin slew at TT (59.452 ps at most), drc, electrical, lvs, routing, parasitics, gatesim, equiv, rtl, crossings, power and ir, sdc, exceptions and constrained among its items, and the project's checks pass: the clock report at every corner, scan shift, four-state, divider sync, the SLVT share (7.6%) and the starting utilization (54.18%). Open, listed in `signoff/pending`, throughput: at the latency limits (894 to 901 per kcycle at depth 8, 891 to 895 at 16, runs/34) and at 25% dirty lines with snoop answers in random order (881 to 893 at depth 8; met at 16) the figure is missed, the first because the 256 slots are each held 38 core cycles beyond the partners' latency (the plan, Throughput). Every seed reaches 900 with 6 core cycles out of each slot's loop at depth 8 and 8 at depth 16 (runs/34). Three variants were tried, and none is on main. Taking a slot's storage when the read is sent (runs/36) reads 903 to 907 on the seeds inside the 220 ns condition and places like main's, but a review of the change found that a stalled engine then holds dirty write-backs and snoop acks in the block, and that it gains nothing for answers in random order. A buffer of eight held reads mends the stall (runs/38, the bench's new `engine_stall` test fails before it and passes after it and on main's RTL), leaves the figures as they were and takes the starting utilization to 55.90%, outside the floorplan check. Four cuts within the slot rule (runs/37) reach 898 to 905 at depth 8, two seeds under 900, and 900 to 905 at depth 16, and put 1,394 core_clk to slice_clk endpoints under zero before repair. The figure is also missed at 25% dirty lines at the built depth of 4 (854 to 865; met at depth 8, where the requirement states it). `flow/eco_run30.sh`, `flow/eco_run30_wire.tcl` and `flow/eco_run33_clock.tcl` run on run 30's database only, outside `make signoff` and CI (last run at 5ec5016); `make eco` (`flow/eco.tcl`) last ran at de7302f (runs/21).

The rest of this section is of the RTL of b9e9c0a.

Closed on run 25's routed design by sign-off: DRC on the judged rules, LVS, setup and hold in both modes at SS, TT and FF, gate simulation on the routed netlist with gated and buffered scan_out, power and static IR drop, equivalence to the RTL of b9e9c0a, the crossings; and by the project's checks on the routed netlist and extracted parasitics: scan shift through the 16 chains, four-state, divider sync, skew within every domain and crossing skew at SS, TT and FF, slice and cfg insertion, the SLVT share and the utilization. Closed earlier, each with its run: routing with no violation (run 23), port skew on every interface (run 23), the reorder floorplan's detours (run 18) and the macro abutment markers (run 22); the engine outputs straight from flops and the reset fan-out (RTL); the design review cases R6 to R17 (doc/design_review.rst); the views with arcs on every port and the divider-sync simulation through domain resets (run 13, read back again on run 23); the shift-mode port timing from the tester's drive timing (`signoff/tsp.toml`). `make signoff` ran from a clean checkout to its end without a hand in it in run 23 (3 h 58 min); run 24's clean checkout took 2 h 51 min in the router alone on this machine.

Closed by run 26 (c104a8f, empty folder) as far as its route and the project's checks read it: core_clk insertion at SS, TT and FF (339.9 ps at SS, `make clock-report`), and the router violation at the keep-out's edge (the route has none). Run 26 left data slew at FF on 7 pins of one net (329.7 ps on the ECO's extraction); run 25's slew misses at TT are gone. Run 26's sign-off was cut by the machine's shutdown, so drc, routing, ir, gatesim, clocks, sdc, exceptions, constrained and goals are not read on the new tree's route; of the items that had reported, all but electrical had passed. Closed by run 27 (b24040d, empty folder) in sign-off's electrical and routing items: data slew at every corner in both modes, and routing with no violation. The full sign-off was never read on run 26's or run 27's route; run 28, on the current RTL, is the first layout since run 25 with a whole sign-off (3 h 47 min to the views and 1 h 38 min of sign-off on the machine of runs 26 and 28; about twice that on run 27's). Release 1.0 carries run 23's misses and is not signed off.

### Known weaknesses

- The probe pipeline's protocol model (`proto/tsp_probe_pipeline.m`) follows the probe unit of bbcf638 with two snoop line buffers (four pass too, but take 4 min 26 s alone), six entries and an answer queue of 3, against four buffers, 128 entries and 16 in the RTL; it leaves out more than one slice channel, the probe queue, addresses and data, stale clean acks, out-of-sequence beats and the lost write-back count, and does not check the ready rule at 16 entries or a stale answer whose entry is taken again before it is processed (`proto/README.rst`).
- The bench's 25% dirty-line tests fail at depth 4 and are not in the sign-off bench's list; `make throughput-depth8` runs them at depth 8 in CI. The `dirty25_even` test missed by only 6 to 12 per kcycle at depth 8 before bbcf638 and already passed at depth 16, so it is a weak test of the line buffers.
- The Vt-swap ECO reads hold on the route's own extraction. On run 29's two snoop data inputs it read +1.2 ps where sign-off reads -6.5 ps, so its 3 ps margin does not cover the difference between the two extractions at FF (run 28's worst hold read +3.2 ps in both).
- In `latency_limits` the block's own `slcN_rsp_ready` stalls (20 to 60 of a window's 30,000 slice edges per channel at depths 8 and 16) push later first offers back, which makes the test slightly stricter. The test uses random pitches only.
- The bench's snoop partner keeps the rule that answers for one line stay in order by construction: no bench check fails when the partner breaks it (the collision test passed with the rule deleted, in a work copy), and in `dirty25_any_order` two answers for one line rarely meet. That test's cause (late answers holding the slots of the rows behind them) is read from the spread of answer times, not measured slot by slot.
- The head's row index is counted, not stored (573806c): it holds only while every descriptor's rows take consecutive slots from index 0 and every slot passes the head in order, aborted rows included. The bench checks `eng_row_index` on every row, across slice resets and flushes.
- The 1,024-row check has no margin with the present masks: the worst window, at pitch 31, takes 276 rows against 276.5 at 27%.

- Data slew misses at FF on wire-bound nets whose drivers are SL already (run 25: two nets of 57 and 61 loads, which the global route read 52 and 118 ps lower than the route; run 26: net9038, 30 loads, read 14% low at FF). Repair before routing judged slew at SS until b24040d, which adds a session at FF with a 20% margin; on run 27's route the ECO's reading at FF finds no miss, but the margin rests on one net's error (14%), and a net that the global route reads more than 20% low would pass it (run 25's two nets were read 52 and 118 ps low). The metal ECO (`make eco-metal`, `flow/eco_metal.tcl`) that gives such nets a second driver is not in `make signoff`: its one trial was killed by the machine's memory in the router's first pass, beside a sign-off, and its router goes over the whole die.
- Core clock insertion at SS is 377.5 ps at most, 335.6 ps on average (run 25; 370.1 in run 23, 382.6 in run 22); the latest sinks are the macros, each behind a buffer of its own at its pin. The largest stages are the trunk's wire from the south-edge root to the die's middle and trunk buffers whose nets grow on the global route; larger buffers made it worse (run 19).
- Run 35's layout, the signed-off one, is not what `make views` builds from an empty folder: it is run 30's route of 573806c (`make views NUM_CORES=8` at 573806c) followed by `flow/eco_run30.sh` at 5ec5016, whose net names, guard boxes and two hand-drawn edits (the hold cell's net and the clock strap with its cut) belong to that route; `make signoff` from an empty folder builds another layout, which would need its own ECO for whatever it leaves. The clock edit was judged on the flow's extraction and on the router's check over a window before the sign-off, and a first window that left out the cut missed five markers that sign-off's routing item found.
- The metal ECO's router reroutes the whole die. Kept wires made it stop on DRT-1231 at pins that no edit had touched (three tries), and with every net unwired it left one two-pin net without a wire and reported nothing, which only sign-off's lvs found. The router's own check does not see V1.S.2 (a via's corner beside a cell's own V1), and sign-off's drc runs on 108 of the die's 540 windows, so such a via outside them would go unseen.
- The router's session still crashes in its destructor at exit (run 23, after writing `route.odb`); the route recipe accepts the exit status only once the database is marked written.
- The slot table's logic is pulled between the gather in the east, which sets a slot's state, and the delivery and descriptor in the west strip, which read and clear it, so some of its nets cross both columns; its read-pointer decode was the worst core_clk setup in run 22 (-56.2 ps).
- `make signoff` builds the final database from the Vt-swap ECO (`make eco-vt`), which swaps no clock cell or hold buffer and adds no buffer, so it can't take a slew miss whose driver is already SL (run 25); it slows registers and data cells only for hold, one flavour a round. The resizing ECO (`make eco`) is not in `make signoff`: its detailed route reroutes nearly every net, and its hold step repairs with the fast corner alone.
- The HB4xp67 hold buffers are barred by the platform's dont-use list with every cell of fractional drive.
- One drawn mutant survives: a core reset copy (`u_clock_reset.core_copy_n[7]` stuck at 1, `tsp_clock_reset.sv`). The gather and the bank write logic reset on `core_rst | slice_rst`, and the slice reset is asserted whenever `rst_core_n` is low and released later, so no port can see it; the term is redundant, and the design is not changed for the mutant.
- The Liberty models give optimistic hold on block outputs (the late clock-to-output is used for hold; 42 to 209 ps at SS and 21 to 121 ps at FF in run 23's read-back), so the integration notes send output hold to flat timing.
- The gather's third line buffer is not in the protocol models. The message model cannot show the bundling deadlock (its readies are chosen freely), so the pipeline model carries it.
- The scan shift simulation has no delays and no unknown values (Verilator), so it does not check hold on the shift paths. The clock report judges skew without the 5% derates.
- The flow gives the same databases at 4 and 8 threads up to the global route (run 22 against its trials), and run 23 rebuilt run 22's stages up to the repairs after the tree with the same figures; the router is pinned at 12 threads since run 22 (8 before), and its result depends on the count.

## Using it

The project needs the tools of the machine image: `signoff` (the project's sign-off command; the design counts as signed off only when `make signoff` ends in SIGNOFF PASS and every project script passes), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with pytest. The detailed router runs with jemalloc preloaded (Debian package `libjemalloc2`; the stage stops if it is missing). `rumur` (a Debian package) is needed only for `make model`, and ImageMagick's `magick` only for `make layout-picture`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `make throughput-depth8`, `signoff run --early` and the floorplan and scan check. CI runs it through `.ci/run`. |
| `make throughput-depth8` | The bench's throughput tests at `SLICE_QUEUE_DEPTH` = 8 (25% dirty lines in three forms, and the latency limits), four seeds each, judged against 900 per kcycle; a miss with a row `throughput-depth8-TEST` in `signoff/pending` stands down to the row's lowest figure and fails below it. `scripts/workload_depth.py --depth D --tests NAMES` runs any bench tests at another depth. |
| `make bench` | The testbench on the RTL under `signoff`. |
| `make model` | The two Murphi protocol models in `proto/`. |
| `make place`, `make cts`, `make route` | Synthesis to detailed placement, the clock tree with its repairs, and global routing with its repair on the global route's parasitics and detailed routing, in `build/flow/`, each stage saving its database. |
| `make eco-vt` | The metal-neutral ECO on the routed database, from which `make signoff` builds the final database: threshold-voltage swaps only (R, L and SL twins share outline, pins and metal), in four sessions of one corner each on parasitics extracted from the routed wires: at SS every cell on a path under 10 ps of setup slack and the driver of every data pin over 300 ps of slew goes to SL; at FF and then TT a swapped cell on a path under 3 ps of hold slack goes back; at SS the figures are read again (`build/flow/eco_vt.odb`, `build/flow/reports/eco_vt.txt`). Clock tree cells, clock gates and hold buffers are never swapped. |
| `make eco-metal` | The metal ECO on the route, ahead of the swaps (`make signoff ECO_VT_SOURCE=eco_metal` uses it): a second driver at the farther loads' centroid for each data net over `ECO_METAL_SLEW` at FF, and the nets of the router's last violations unwired, then an incremental global route and the detailed router on the routed wires. Its trial beside a sign-off was killed by the machine's memory (runs/25); on run 28's route its router stopped in its first pass with DRT-1231, a pin without an access point (runs/29). |
| `make eco` | The scripted ECO that resizes and buffers, for misses that a swap can't take (`make signoff FINAL_SOURCE=eco` uses it): setup and slew repair at SS, clock leaf sizing at TT, hold repair at FF with the scan_out buffers, each in a session of its own, then a global route of the whole design and the detailed router on the standing wires, fill and extraction (`build/flow/eco.odb`). Its route reroutes nearly every net and ran out of memory on run 21's route, before the router ran with jemalloc. |
| `make final`, `make gds`, `make views` | The final database (from the Vt-swap ECO by default, `FINAL_SOURCE=eco_vt`; from the route with `FINAL_SOURCE=route`, or from the resizing ECO with `FINAL_SOURCE=eco`) and netlist, the GDS, and the hand-off views (LEF, Liberty per corner, SPEF, netlist, GDS and the SDC for both modes) in `build/views/`. |
| `make layout-picture` | The routed design's picture (`build/flow/reports/routed_small.png`; the README's is a copy). |
| `make report-STAGE`, `make report-routed` | Worst setup and hold by clock pair at SS and FF for a stage's database (placement parasitics), and for the routed design in modes func and shift at SS, TT and FF on the views' SPEF. In mode shift OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so these reports time only the registers that no functional clock gate follows (6,120 endpoints); `signoff` times them all. |
| `make judge-route` | Setup and hold at one corner on parasitics extracted from a detailed-route pass's snapshot, and a picture of it. |
| `make judge-global-route` | Setup and hold at SS on the repaired global route's parasitics and the nets whose guides run far beyond their span, to judge a global route before detailed routing. |
| `make congestion-picture` | The routing congestion heat map of the global route, in `build/flow/reports/`. |
| `make clock-report`, `make figures` | Insertion delay, skew per domain and crossing skew at SS, TT and FF; SLVT share and utilization. `DB=` names the database. |
| `make views-readback` | Reads the LEF and Liberty views back under a small top netlist in a fresh session and compares the Liberty's port timing with flat timing (record in runs/13). |
| `make crossing-skew` | core_clk to slice_clk skew on every crossing, per corner, with the worst launch registers, on the final database and the views' SPEF. |
| `make clock-trace-faults` | Shows the tree stage's SRAM clock trace stopping on a macro moved below a clock gate. |
| `openroad -python scripts/hold_buffers.py DB` | Hold buffers by cell, region and the pins they feed. |
| `make scan-shift`, `make four-state`, `make divider-sync` | The scan shift, four-state and divider-sync simulations. `NETLIST=` names the netlist. Each has a `-faults` target that must fail on a bad input from `tests/cases/`. |
| `make signoff` | Everything to the views, then `signoff run` and the project's own checks. |
| `make early` | `signoff run --early` on the placed database. |

`build/` is a working folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | The plan (`plan.rst`), the interface specification (`interface.rst`), the review table (`design_review.rst`) and the integration notes. |
| `rtl/`, `sim/` | The RTL, one module per file, and the simulation models of the two SRAM macros. |
| `tb/`, `model/` | The self-checking testbench and the Python reference model. |
| `proto/` | The protocol models. |
| `constraints/` | SDC for modes func and shift. |
| `flow/` | Synthesis settings and the Tcl stages of the flow. |
| `signoff/` | The sign-off configuration, the locked limits and the pending list. |
| `scripts/`, `tests/cases/` | The project's own checks and their test inputs. |
| `runs/` | The table of runs and a record of each run that decided something. |
