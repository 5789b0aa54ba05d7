# Columbine-TSP

Columbine-TSP is the tile streaming port that sits beside the shared cache in each core cluster of a server processor. It takes tile descriptors from the cluster's matrix engine, splits them into 64-byte line requests, probes the private caches for each line over the snoop channel, reads the line from its home cache slice over one of four slice channels, reorders the returning lines in 18 SRAMs and delivers one 512-bit row per core cycle to the engine, in order, after SEC-DED check and correction. It is one flat block, `tsp_top`, in ASAP7 at 1.125 GHz, with on-block divide-by-2 (slice_clk) and divide-by-4 (cfg_clk) clock domains and 19 SRAM macros.

![Routed design](doc/routed_run24.png)

The picture is run 24's routed design (clean checkout of 09c07e4, RTL of b9e9c0a, `make layout-picture`; M1 hidden, 420 x 569 pixels): the reorder buffer's 18 macros in two facing columns of nine west of the middle, 0.768 um apart within each column, the tracker in the north band, the keep-out in the north-east corner, the engine pins west, snoop pins north and slice pins east. `doc/routed_run23.png` to `doc/routed_run20.png` are the earlier routes, `doc/route_pass0.png` run 18 after the router's first pass, `doc/routed.png` the first floorplan after one pass (run 11), and `doc/placed.png` the new floorplan placed (run 15).

## Status

**Run 24** (runs/24) is `make signoff` from a clean checkout of 09c07e4 (RTL of b9e9c0a), the first with the Vt-swap ECO (`make eco-vt`) in `make signoff`, the slice trunk repeaters and the clock cells held in place during the global route repair. Its sign-off had not ended when this README was written; the items that had ended: setup met at SS in both modes (ECO's extraction +14.3 ps; run 23 -31.4 ps), bench, coverage, equivalence, mutants, gate simulation, placement, grid, macros, power, crossings, parasitics and corners pass; hold misses by 0.3 ps at FF on one scan shift path that the route made (slack); data slew misses at FF (28 pins, worst 333.4 ps) and TT (4) on two buffered nets with SL drivers (electrical); the router left 1 violation at the keep-out's edge (run 23: 0); and DRC (22 wires missing from the GDS, and markers of six judged rules) and LVS (the same 22 wires) fail, which run 23 passed, with their cause not yet read. Each is in `signoff/pending`. The figures below remain run 23's where the row says so.

The design is not signed off. Release 1.0 (tag `v1.0`, `doc/release-1.0.rst`) is the block as run 23 built it, with its misses listed. Run 23 is `make signoff` from a clean checkout of 7ccea61 (RTL of b9e9c0a) in an empty folder, which ran to its end in 3 h 58 min (runs/23). Its sign-off ended **SIGNOFF OPEN**: 25 items pass, and every failing item is in `signoff/pending` (slack: setup -31.4 ps at SS on 41 endpoints; clocks: clock pin slew 91.2 ps at TT on 194 pins; electrical: data slew on 13 pins at SS). Routing (0 violations), DRC on the judged rules, LVS, gate simulation, equivalence, power, IR drop and hold in both modes at every corner pass. `signoff run signoff/tsp.toml --release` on the same folder ended **SIGNOFF FAIL** on those three items, which the release bars do not allow open. Of the project's own checks, scan shift, four-state, divider sync and figures pass with their bad inputs failing; the clock report fails at SS on core_clk insertion (370.1 ps against 350) and crossing skew (98.7 ps against 80), and passes at TT and FF. Figures name the run and commit that gave them, on parasitics extracted from the routed design unless the row says otherwise; `runs/signoff.csv` holds run 23's figures (`--record`). This README's figures are those of the commit that recorded run 23.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput (workload, 10% dirty), queue depth 4 | 0.9 rows per core cycle (900 per kcycle) | 908 per kcycle (seed 1, signoff bench, in runs/signoff.csv); seeds 1 to 8: mean 906.9, lowest 903, in a window of 100,000 core cycles | signoff bench, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a); `python3 scripts/workload_depth.py --depth 4 --seeds 1 2 3 4 5 6 7 8` at 8d66dda |
| Throughput at queue depth 8, where the requirement states it | 900 per kcycle | mean 910.4, lowest 907 (seeds 1 to 8) | `scripts/workload_depth.py --depth 8` at 8d66dda |
| All-dirty tiles | own figure (at most 250 by the snoop data lane) | 247 per kcycle | signoff bench, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| 65-line row pitch | own figure | 944 per kcycle | signoff bench, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Oldest line's last beat to row output | at most 11 core cycles | 8, asserted in every run; equal to a lone line's with a younger line waiting for the bank | the figure from the signoff bench at b9e9c0a; the assertion held in the signoff bench, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Peak delivery | one row per core cycle | 64 consecutive rows from a full reorder buffer, asserted | signoff bench, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) (`peak`) |
| Mutants caught | at least 85%, 70% in control | 29 of 30, 20 of 20; the survivor is a reset copy whose term is redundant (below) | signoff mutants, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Coverage | 90% of lines and of branches | 99.7% of lines, 99.3% of branches | signoff coverage, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Equivalence, RTL to the netlist | proven | 6 of 6 on the routed netlist | signoff equiv, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Gate simulation (bench on the netlists) | every run passes | 24 of 24 on the routed netlist with gated and buffered scan_out | signoff gatesim, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Setup at global route, SS | not negative | -68.6 ps as routed (TNS -1,799 ps); +10.2 ps after the repair on its parasitics (TNS 0, 4 slew misses), hold at FF +0.7 ps on its estimate | `build/flow/reports/global_route_repair.txt`, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Hold buffers | few, converged at FF | 6,511: after the tree 1,267 at SS, 1,018 on core_clk paths, 3,710 on divided-clock paths; 516 on the global route; every session met on its estimate but the divided-clock session at FF (RSZ-0064) | run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Setup and hold, routed, extracted parasitics | not negative | func: setup -31.4 ps at SS (41 endpoints, 0.353 ns in all; SRAM write data from a gather flag), +123.7 ps at TT, +173.6 ps at FF; hold +21.6 / +13.4 / +1.0 ps at SS / TT / FF. shift: setup met (+565.7 ps at SS), hold as in func | signoff slack, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Setup and hold, routed, run 24 | not negative | setup met at SS in both modes (+14.3 ps on the Vt-swap ECO's extraction; sign-off item passes at SS); hold -0.3 ps at FF on 1 of 60,810 endpoints, both modes | signoff slack, run 24, clean checkout of 09c07e4 (RTL of b9e9c0a), `build/flow/reports/eco_vt.txt` |
| Insertion delay | 350 ps core_clk, 420 ps divided | core_clk max 370.1 / 293.8 / 255.7 ps at SS / TT / FF (mean 326.9 / 259.4 / 223.8); slice_clk 347.3 / 272.5 / 241.1; cfg_clk 356.5 / 269.1 / 221.4 | `make clock-report` on the views' SPEF, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Insertion delay at SS, run 24 | 350 ps core_clk | 377.5 ps (macro clock pins 357.8 to 377.5; registers up to 364.4, mean 335.6), from a latency reading on the views' SPEF, not the clock report, which had not run | run 24, clean checkout of 09c07e4 (RTL of b9e9c0a) |
| Skew within a domain | 80 ps | core_clk 74.5 / 59.0 / 49.7 ps; slice_clk 68.5 / 52.5 / 44.6; cfg_clk within 2 ps | `make clock-report` on the views' SPEF, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Skew between core_clk and slice_clk on crossings | 80 ps | misses at SS: 98.7 ps slice_clk to core_clk (hold, 236 endpoints over 80; setup 82.7, 2) and 84.1 ps core_clk to slice_clk (4 endpoints); met at TT (79.6) and FF (69.6) | `make clock-report` on the views' SPEF, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Scan shift through every chain | every chain shifts | 16 chains pass on the routed netlist | `make scan-shift`, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| No unknown control output after reset (four-state) | none | passes on the RTL and the routed netlist | `make four-state`, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Divided clocks' phase after div_sync | as the interface specifies | passes on the RTL and on the routed netlist, through resets of each domain | `make divider-sync`, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Starting utilization, plan's definition | 54% | 53.98% (core 185.76 x 260.28 um, keep-out 92.88 x 51.84 um) | run 17 at f2afb64 (RTL of b9e9c0a), floorplan report |
| Die area | at most 50,300 um2 | 50,295 um2 (190.08 x 264.60 um) | outline of 25e14d3, fixed in `flow/config.mk` since 38f3d3b |
| SLVT share of cells | at most 28% | 6.6% of cells (7,130 of 108,280), routed | `make figures`, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Cells | about 100,000 placed (corrected plan) | 94,600 synthesized; 108,280 after routing (cell area 18,712 um2) | b9e9c0a synthesis; signoff figures, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Global route | no overflow | none, after the repair's incremental routes as well | run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Detailed routing | no violation | 0 after the router's pass 8 (60,998 after pass 0), 1 h 32 min at 12 threads, 40.2 GB peak, 1,097,528 um of wire, 1,402,684 vias | signoff routing, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Detailed routing, run 24 | no violation | 1 (M2 spacing at the keep-out's edge, net13060) after pass 8, 2 h 51 min at 12 threads, 40.3 GB peak | `detail_route_drc.rpt`, run 24, clean checkout of 09c07e4 (RTL of b9e9c0a) |
| DRC, LVS | clean | signoff drc passes (3 of 3; 76,766 markers of stock-block rules not judged), signoff lvs passes (7 of 7), signoff routing passes (5 of 5) | run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| DRC, LVS, run 24 | clean | signoff drc fails (2 of 9: 22 wires missing from the GDS; V1.M2.EN.2 28,215, M3.S.6 2,833, M2.S.6 555 and three more judged rules), signoff lvs fails (6 of 7, the same 22 wires) | run 24, clean checkout of 09c07e4 (RTL of b9e9c0a) |
| Power and IR drop | 3% static drop per rail | 155.8 mW from the workload's activity; static drop 2.06% on VDD (14.5 mV), 1.98% on VSS; signoff ir passes | signoff power and ir, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Clock pin slew at TT, data slew | 60 ps at TT on clock pins; 320 ps on data pins | clock: 91.2 ps on 194 of 28,831 pins, on functional clock gate copies with 33 to 44 registers (run 22: 62.5 ps on 11); data: 13 pins over 320 ps at SS (worst 340.6 ps), two of them on the slice_clk tree | signoff clocks and electrical, run 23, clean checkout of 7ccea61 (RTL of b9e9c0a) |
| Data slew, run 24 | 320 ps on data pins | none at SS; 4 pins at TT (320.9 ps), 28 at FF (333.4 ps), both modes | signoff electrical, run 24, clean checkout of 09c07e4 (RTL of b9e9c0a) |

### RTL freeze

The RTL was frozen at 25e14d3 and changed after it, each time with the reason from a report in the commit: 8d66dda (engine outputs from flops, slice reset copies by region, snoop beat 1 reserved) and b9e9c0a (core reset copies by region). The freeze is declared again at b9e9c0a: 94,600 synthesized cells, with the outline of 25e14d3 unchanged (core 185.76 x 260.28 um, die 190.08 x 264.60 um, keep-out 92.88 x 51.84 um, fixed in `flow/config.mk`). The requirement's estimate of about 50,000 cells was corrected by the first synthesis (run 01): about 95,000 synthesized and 100,000 placed at `SLICE_QUEUE_DEPTH` = 4, with no unit shrunk and no logic added.

### Closed and open

Closed on run 23's routed design by sign-off: routing with no violation, DRC on the judged rules, LVS, gate simulation on the routed netlist with gated and buffered scan_out, power and static IR drop, equivalence on the current RTL, port skew on every interface, the crossings, and hold in both modes at SS, TT and FF; and by the project's checks on the routed netlist and extracted parasitics: scan shift through the 16 chains, four-state, divider sync, skew within every domain at SS, TT and FF, slice and cfg insertion, and crossing skew at TT and FF. `make signoff` runs from a clean checkout to its end without a hand in it (run 23, 3 h 58 min). Closed earlier, each with its run: the reorder floorplan's detours (run 18) and the macro abutment markers (run 22); the engine outputs straight from flops and the reset fan-out (RTL); the design review cases R6 to R17 (doc/design_review.rst); the views with arcs on every port and the divider-sync simulation through domain resets (run 13, read back again on run 23); the shift-mode port timing from the tester's drive timing (`signoff/tsp.toml`).

Open, in `signoff/pending`: from run 24, hold at FF (-0.3 ps, 1 endpoint), data slew at FF and TT (28 and 4 pins), one router violation, DRC and LVS (22 wires missing from the GDS, markers of six judged rules); from run 23, clock pin slew at TT (91.2 ps on 194 pins) and crossing skew at SS (98.7 ps against 80); core_clk insertion at SS (377.5 ps on run 24's SPEF). Release 1.0 carries run 23's misses and is not signed off.

### Known weaknesses

- Setup at SS misses by 31.4 ps on 41 core_clk endpoints, mostly SRAM write data registers fed through placement's buffers; the repair on the global route's parasitics left +10.2 ps on its estimate, which reads these paths faster than extraction does. The ECO (`make eco`), which repairs on extracted parasitics, has not run on this route.
- Clock pin slew at TT rose from 11 pins (run 22) to 194 (91.2 ps) on functional clock gate copies with 33 to 44 registers, whose tree and placement are unchanged; their routes were not compared.
- Data slew misses at SS on 13 pins, among them two nets of the slice_clk tree (from the region 8 gate to its first buffer, 340.4 ps) that no data repair touches, and the enables of three functional clock gates.
- Core clock insertion at SS is 370.1 ps at most, 326.9 ps on average (run 23; 382.6 in run 22). The largest stages are the trunk's wire from the south-edge root to the die's middle and trunk buffers whose nets grow on the global route; larger buffers made it worse (run 19).
- Crossing skew at SS misses because each request port's `loaded` flag reaches about 2,019 core_clk registers of every channel combinationally, and the flags of channels 1 to 3 sit on the earliest slice_clk leaves. A step after the tree (`flow/crossing_balance.tcl`) delays the clock pins of early crossing registers and met every crossing on the placement estimate in a trial on run 22's tree (runs/23). It is in the flow since the commit after release 1.0, ran through make on run 23's tree (15 cells, 39 registers), and no run has routed it yet; the figures of this README do not include it.
- The router's session still crashes in its destructor at exit (run 23, after writing `route.odb`); the route recipe accepts the exit status only once the database is marked written.
- The slot table's logic is pulled between the gather in the east, which sets a slot's state, and the delivery and descriptor in the west strip, which read and clear it, so some of its nets cross both columns; its read-pointer decode was the worst core_clk setup in run 22 (-56.2 ps).
- `make signoff` builds the final database from the Vt-swap ECO (`make eco-vt`), which swaps no register, clock cell or hold buffer and adds no buffer, so it can't take a hold miss or a slew miss whose driver is already SL (run 24). The resizing ECO (`make eco`) is not in `make signoff`: its detailed route reroutes nearly every net, and its hold step repairs with the fast corner alone.
- The HB4xp67 hold buffers are barred by the platform's dont-use list with every cell of fractional drive.
- One drawn mutant survives: a core reset copy (`u_clock_reset.core_copy_n[7]` stuck at 1, `tsp_clock_reset.sv`). The gather and the bank write logic reset on `core_rst | slice_rst`, and the slice reset is asserted whenever `rst_core_n` is low and released later, so no port can see it; the term is redundant, and the design is not changed for the mutant.
- The Liberty models give optimistic hold on block outputs (the late clock-to-output is used for hold; 42 to 209 ps at SS and 21 to 121 ps at FF in run 23's read-back), so the integration notes send output hold to flat timing.
- The gather's third line buffer, the 16-entry answer queue and the parking register are not in the protocol models. The message model cannot show the bundling deadlock (its readies are chosen freely), so the pipeline model carries it.
- The scan shift simulation has no delays and no unknown values (Verilator), so it does not check hold on the shift paths. The clock report judges skew without the 5% derates.
- The flow gives the same databases at 4 and 8 threads up to the global route (run 22 against its trials), and run 23 rebuilt run 22's stages up to the repairs after the tree with the same figures; the router is pinned at 12 threads since run 22 (8 before), and its result depends on the count.

## Using it

The project needs the tools of the machine image: `signoff` (the project's sign-off command; the design counts as signed off only when `make signoff` ends in SIGNOFF PASS and every project script passes), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with pytest. The detailed router runs with jemalloc preloaded (Debian package `libjemalloc2`; the stage stops if it is missing). `rumur` (a Debian package) is needed only for `make model`, and ImageMagick's `magick` only for `make layout-picture`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff run --early` and the floorplan and scan check. CI runs it through `.ci/run`. |
| `make bench` | The testbench on the RTL under `signoff`. |
| `make model` | The two Murphi protocol models in `proto/`. |
| `make place`, `make cts`, `make route` | Synthesis to detailed placement, the clock tree with its repairs, and global routing with its repair on the global route's parasitics and detailed routing, in `build/flow/`, each stage saving its database. |
| `make eco-vt` | The metal-neutral ECO on the routed database, from which `make signoff` builds the final database: threshold-voltage swaps only (R, L and SL twins share outline, pins and metal), in four sessions of one corner each on parasitics extracted from the routed wires: at SS every cell on a path under 10 ps of setup slack and the driver of every data pin over 300 ps of slew goes to SL; at FF and then TT a swapped cell on a path under 3 ps of hold slack goes back; at SS the figures are read again (`build/flow/eco_vt.odb`, `build/flow/reports/eco_vt.txt`). Clock tree cells, clock gates and hold buffers are never swapped. |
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
