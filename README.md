# Columbine-TSP

Columbine-TSP is the tile streaming port that sits beside the shared cache in each core cluster of a server processor. It takes tile descriptors from the cluster's matrix engine, splits them into 64-byte line requests, probes the private caches for each line over the snoop channel, reads the line from its home cache slice over one of four slice channels, reorders the returning lines in 18 SRAMs and delivers one 512-bit row per core cycle to the engine, in order, after SEC-DED check and correction. It is one flat block, `tsp_top`, in ASAP7 at 1.125 GHz, with on-block divide-by-2 (slice_clk) and divide-by-4 (cfg_clk) clock domains and 19 SRAM macros.

![Routed design](doc/routed_run22.png)

The picture is run 22's routed design (clean checkout of 38b565b, RTL of b9e9c0a, final database built from the router's snapshot after pass 6, `make layout-picture`; M1 hidden, 420 x 569 pixels): the reorder buffer's 18 macros in two facing columns of nine west of the middle, now 0.768 um apart within each column, the tracker in the north band, the keep-out in the north-east corner, the engine pins west, snoop pins north and slice pins east. `doc/routed_run21.png` is run 21's route (macros abutted), `doc/routed_run20.png` run 20's, `doc/route_pass0.png` run 18 after the router's first pass, `doc/routed.png` the first floorplan after one pass (run 11), and `doc/placed.png` the new floorplan placed (run 15).

## Status

The design is not signed off. The newest sign-off is run 22's: `make signoff` from a clean checkout of 38b565b (RTL of b9e9c0a), resumed by hand after the router's session crashed at exit (runs/22). It ended **SIGNOFF OPEN**: 24 items passing and every failing item in `signoff/pending` (routing: 1 marker, in the router's pass-6 snapshot that the signed database comes from; slack: setup -165.5 ps at SS, hold -17.9 ps at FF on 35 endpoints; clocks: clock pin slew 62.5 ps at TT on 11 pins; electrical: data slew on 139 pins). DRC (judged rules), LVS, gate simulation, equivalence, power and IR pass. Of the project's own checks, scan shift, four-state, divider sync and figures pass with their bad inputs failing; the clock report fails at SS on core_clk insertion (382.6 ps against 350) and crossing skew (98.6 ps against 80), and passes at TT and FF. Figures name the run and commit that gave them, on parasitics extracted from the routed design unless the row says otherwise; `runs/signoff.csv` holds run 22's figures (`--record`). This README's figures are those of the commit that recorded run 22.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput (workload, 10% dirty), queue depth 4 | 0.9 rows per core cycle (900 per kcycle) | 908 per kcycle (seed 1, signoff bench, in runs/signoff.csv); seeds 1 to 8: mean 906.9, lowest 903, in a window of 100,000 core cycles | signoff bench of run 22 at 38b565b (RTL of b9e9c0a); `python3 scripts/workload_depth.py --depth 4 --seeds 1 2 3 4 5 6 7 8` at 8d66dda |
| Throughput at queue depth 8, where the requirement states it | 900 per kcycle | mean 910.4, lowest 907 (seeds 1 to 8) | `scripts/workload_depth.py --depth 8` at 8d66dda |
| All-dirty tiles | own figure (at most 250 by the snoop data lane) | 247 per kcycle | signoff bench at b9e9c0a |
| 65-line row pitch | own figure | 944 per kcycle | signoff bench at b9e9c0a |
| Oldest line's last beat to row output | at most 11 core cycles | 8, asserted in every run; equal to a lone line's with a younger line waiting for the bank | signoff bench at b9e9c0a |
| Peak delivery | one row per core cycle | 64 consecutive rows from a full reorder buffer | signoff bench at b9e9c0a (`peak`) |
| Mutants caught | at least 85%, 70% in control | 29 of 30, 20 of 20; the survivor is a reset copy whose term is redundant (below) | signoff mutants, run 22, clean checkout of 38b565b (RTL of b9e9c0a), route from the router's pass 6 |
| Coverage | 90% of lines and of branches | 99.7% of lines, 99.3% of branches | signoff coverage, run 22, clean checkout of 38b565b (RTL of b9e9c0a), route from the router's pass 6 |
| Equivalence, RTL to the netlist | proven | 6 of 6 on the routed netlist | signoff equiv, run 22, clean checkout of 38b565b (RTL of b9e9c0a), route from the router's pass 6 |
| Gate simulation (bench on the netlists) | every run passes | 24 of 24 on the routed netlist with gated and buffered scan_out | signoff gatesim, run 22, clean checkout of 38b565b (RTL of b9e9c0a), route from the router's pass 6 |
| Setup at global route, SS | not negative | -115.7 ps, TNS -9,794 ps (slice request write data, hold cells from the fast corner's session); -68.6 ps with the protected nets of a0b5bd5 on the same tree (trial) | `make judge-global-route`, run 22 at 38b565b (RTL of b9e9c0a); the trial on the same tree at a0b5bd5 |
| Hold buffers after the tree | few, converged at FF | 5,864 (1,267 at SS, 1,018 on core_clk paths, 3,579 on divided-clock paths), all sessions met on the estimate | run 22 at 38b565b (RTL of b9e9c0a) |
| Setup and hold, routed, extracted parasitics | not negative | func: setup -165.5 ps at SS (slice request write data, 253 endpoints, 14.43 ns in all; core_clk worst -56.2 ps); hold met at SS, -9.8 ps at TT (4 endpoints), -17.9 ps at FF (35 endpoints). shift: hold -9.8 TT, -17.9 FF | signoff slack, run 22, clean checkout of 38b565b (RTL of b9e9c0a), route from the router's pass 6 |
| Insertion delay | 350 ps core_clk, 420 ps divided | core_clk max 382.6 / 305.9 / 265.9 ps at SS / TT / FF (mean 339.7 / 272.0 / 236.4); slice_clk 346.1 / 275.1 / 244.2; cfg_clk 351.1 / 265.3 / 218.5 | `make clock-report` on the views' SPEF, run 22, clean checkout of 38b565b (RTL of b9e9c0a), route from the router's pass 6 |
| Skew within a domain | 80 ps | core_clk 75.3 / 59.5 / 49.9 ps; slice_clk 66.8 / 51.0 / 42.7; cfg_clk within 3 ps | `make clock-report` on the views' SPEF, run 22, clean checkout of 38b565b (RTL of b9e9c0a), route from the router's pass 6 |
| Skew between core_clk and slice_clk on crossings | 80 ps | misses at SS: 98.6 ps slice_clk to core_clk (hold, 240 endpoints over 80; setup 94.5, 39) and 85.8 ps core_clk to slice_clk (6 endpoints); met at TT (79.0) and FF (69.5) | `make clock-report` on the views' SPEF, run 22, clean checkout of 38b565b (RTL of b9e9c0a), route from the router's pass 6 |
| Scan shift through every chain | every chain shifts | 16 chains pass on the routed netlist | `make scan-shift`, run 22, clean checkout of 38b565b (RTL of b9e9c0a), route from the router's pass 6 |
| No unknown control output after reset (four-state) | none | passes on the RTL and the routed netlist | `make four-state`, run 22, clean checkout of 38b565b (RTL of b9e9c0a), route from the router's pass 6 |
| Divided clocks' phase after div_sync | as the interface specifies | passes on the RTL and on the routed netlist, through resets of each domain | `make divider-sync`, run 22, clean checkout of 38b565b (RTL of b9e9c0a), route from the router's pass 6 |
| Starting utilization, plan's definition | 54% | 53.98% (core 185.76 x 260.28 um, keep-out 92.88 x 51.84 um) | run 17 at f2afb64 (RTL of b9e9c0a), floorplan report |
| Die area | at most 50,300 um2 | 50,295 um2 (190.08 x 264.60 um) | outline of 25e14d3, fixed in `flow/config.mk` since 38f3d3b |
| SLVT share of cells | at most 28% | 6.6% of cells (7,072 of 107,560), routed | `make figures`, run 22, clean checkout of 38b565b (RTL of b9e9c0a), route from the router's pass 6 |
| Cells | about 100,000 placed (corrected plan) | 94,600 synthesized; 107,560 after routing (cell area 18,632 um2, 58.38% utilization) | b9e9c0a synthesis; `make figures`, run 22, clean checkout of 38b565b (RTL of b9e9c0a), route from the router's pass 6 |
| Global route | no overflow | none; 1,295,493 um | run 22 at 38b565b (RTL of b9e9c0a) |
| Detailed routing | no violation | 0 after the router's pass 7 (42,863 after pass 0), 1 h 14 min at 12 threads, 39.9 GB peak, 1,081,947 um of wire, 1,391,394 vias; the signed database is pass 6's, with 1 marker (below) | run 22 at 38b565b (RTL of b9e9c0a) |
| DRC, LVS | clean | signoff drc passes (3 of 3; 83,187 markers of 16 stock-block rules not judged), signoff lvs passes (7 of 7); signoff routing finds the one M4 spacing marker of the pass-6 snapshot | run 22, clean checkout of 38b565b (RTL of b9e9c0a), route from the router's pass 6 |
| Power and IR drop | 3% static drop per rail | 155.7 mW from the workload's activity; static drop 2.06% on VDD (14.5 mV), 1.99% on VSS; signoff ir passes | signoff power and ir, run 22, clean checkout of 38b565b (RTL of b9e9c0a), route from the router's pass 6 |
| Clock pin slew at TT, data slew | 60 ps at TT on clock pins; 320 ps on data pins | clock: 62.5 ps on 11 of 28,831 pins (run 21: 74.7 ps on 1,905); data: 139 pins over 320 ps at SS (worst 483.9 ps, one BUFx24 net to 60 loads), the scan_out ports buffered | signoff clocks and electrical, run 22, clean checkout of 38b565b (RTL of b9e9c0a), route from the router's pass 6 |

### RTL freeze

The RTL was frozen at 25e14d3 and changed after it, each time with the reason from a report in the commit: 8d66dda (engine outputs from flops, slice reset copies by region, snoop beat 1 reserved) and b9e9c0a (core reset copies by region). The freeze is declared again at b9e9c0a: 94,600 synthesized cells, with the outline of 25e14d3 unchanged (core 185.76 x 260.28 um, die 190.08 x 264.60 um, keep-out 92.88 x 51.84 um, fixed in `flow/config.mk`). The requirement's estimate of about 50,000 cells was corrected by the first synthesis (run 01): about 95,000 synthesized and 100,000 placed at `SLICE_QUEUE_DEPTH` = 4, with no unit shrunk and no logic added.

### Closed and open

Closed on run 22's routed design by sign-off: DRC on the judged rules, LVS, gate simulation on the routed netlist with gated and buffered scan_out, power and static IR drop, equivalence on the current RTL, port skew on every interface, the crossings, hold at SS in both modes, the scan_out port buffers and the scan-enable and test_mode slew of run 21; and by the project's checks on the routed netlist and extracted parasitics: scan shift through the 16 chains, four-state, divider sync, skew within every domain at SS, TT and FF, slice and cfg insertion, and crossing skew at TT and FF. The router cleared every marker by its pass 7, including the 14 at the reorder macro abutments of runs 20 and 21, which the spaced columns removed (the signed database is pass 6's, below). Closed earlier, each with its run: the reorder floorplan's detours (run 18); the engine outputs straight from flops and the reset fan-out (RTL); the design review cases R6 to R17 (doc/design_review.rst); the views with arcs on every port and the divider-sync simulation through domain resets (run 13, read back again on run 22); the shift-mode port timing from the tester's drive timing (`signoff/tsp.toml`).

Open, in `signoff/pending`: 1 routing marker (the signed database is the router's pass-6 snapshot; pass 7 had none); setup at SS (-165.5 ps, slice request write data paths that carry hold cells from the fast corner's hold session) and hold at TT and FF (-9.8 and -17.9 ps, 4 and 35 endpoints) in both modes; clock pin slew at TT (62.5 ps on 11 pins); data slew (139 pins at SS on long buffered nets and the slot table's alloc_hit nets); core_clk insertion at SS (382.6 ps against 350); crossing skew at SS (98.6 ps against 80). Release 1.0 is not made: the clean-checkout `make signoff` of 38b565b stopped at the router's exit (below), so no clean-checkout run has finished.

### Known weaknesses

- Run 22's `make signoff` from a clean checkout stopped when the router's session crashed at exit, after it had written `route.odb` with 0 violations (a segmentation fault in the router's destructor under jemalloc); make deleted the database. The sign-off figures come from the same checkout resumed by hand on the router's snapshot after pass 6, which carries one marker that pass 7 cleared. The recipes now accept the router's status once the database is marked written (ef1f155), which has not yet run in a whole flow.
- Setup at SS misses on the slice request write data paths (-165.5 ps) because the fast corner's hold session, which sees no slow corner, gives them HB4xp67 cells (about 105 ps each at SS). Keeping that session off nets with under 150 ps of setup at SS took the global route's figure from -115.7 to -68.6 ps on the same tree (a0b5bd5), but the list is not updated as cells go in, and it has not been routed.
- Hold at FF misses by up to 17.9 ps on 35 core_clk endpoints (queue scan inputs, SRAM write data), which the core_clk session repaired to +5 ps on the placement estimate; at 25 ps that session inserted 22,087 cells, so its margin stays at 5 ps.
- 139 data pins exceed 320 ps at SS on nets that placement's repair buffered with one large buffer and that the route made long, and on the slot table's alloc_hit nets; the repair after the tree found 5 on the placement estimate. No repair runs on global-route parasitics.
- Core clock insertion at SS is 382.6 ps at most, 339.7 ps on average (run 22; 376.8 in run 21). The largest stages are the trunk's wire from the south-edge root to the die's middle and trunk buffers whose nets grow on the global route; larger buffers made it worse (run 19). Crossing skew, met at SS in run 21, misses there in run 22 (98.6 ps); its cause is not read yet.
- The slot table's logic is pulled between the gather in the east, which sets a slot's state, and the delivery and descriptor in the west strip, which read and clear it, so some of its nets cross both columns; its read-pointer decode is the worst core_clk setup (-56.2 ps in run 22).
- The ECO (`make eco`) is not part of `make signoff` by default: its detailed route reroutes nearly every net, as long as a first route, and its hold step still repairs with the fast corner alone.
- The HB4xp67 hold buffers are barred by the platform's dont-use list with every cell of fractional drive.
- One drawn mutant survives: a core reset copy (`u_clock_reset.core_copy_n[7]` stuck at 1, `tsp_clock_reset.sv`). The gather and the bank write logic reset on `core_rst | slice_rst`, and the slice reset is asserted whenever `rst_core_n` is low and released later, so no port can see it; the term is redundant, and the design is not changed for the mutant.
- The Liberty models give optimistic hold on block outputs (the late clock-to-output is used for hold; 41 to 193 ps at SS in run 22's read-back), so the integration notes send output hold to flat timing.
- The gather's third line buffer, the 16-entry answer queue and the parking register are not in the protocol models. The message model cannot show the bundling deadlock (its readies are chosen freely), so the pipeline model carries it.
- The scan shift simulation has no delays and no unknown values (Verilator), so it does not check hold on the shift paths. The clock report judges skew without the 5% derates.
- The flow gives the same databases at 4 and 8 threads up to the global route (run 22 against its trials); the router is pinned at 12 threads since run 22 (8 before), and its result depends on the count.

## Using it

The project needs the tools of the machine image: `signoff` (the project's sign-off command; the design counts as signed off only when `make signoff` ends in SIGNOFF PASS and every project script passes), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with pytest. The detailed router runs with jemalloc preloaded (Debian package `libjemalloc2`; the stage stops if it is missing). `rumur` (a Debian package) is needed only for `make model`, and ImageMagick's `magick` only for `make layout-picture`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff run --early` and the floorplan and scan check. CI runs it through `.ci/run`. |
| `make bench` | The testbench on the RTL under `signoff`. |
| `make model` | The two Murphi protocol models in `proto/`. |
| `make place`, `make cts`, `make route` | Synthesis to detailed placement, the clock tree with its repairs, and global and detailed routing, in `build/flow/`, each stage saving its database. |
| `make eco` | The scripted ECO on the routed database, not part of `make signoff` by default (`make signoff FINAL_SOURCE=eco` uses it): setup and slew repair at SS, clock leaf sizing at TT, hold repair at FF with the scan_out buffers, each in a session of its own, then a global route of the whole design and the detailed router on the standing wires, fill and extraction (`build/flow/eco.odb`). Its route reroutes nearly every net and ran out of memory on run 21's route, before the router ran with jemalloc. |
| `make final`, `make gds`, `make views` | The final database (from the route, or from the ECO with `FINAL_SOURCE=eco`) and netlist, the GDS, and the hand-off views (LEF, Liberty per corner, SPEF, netlist, GDS and the SDC for both modes) in `build/views/`. |
| `make layout-picture` | The routed design's picture (`build/flow/reports/routed_small.png`; the README's is a copy). |
| `make report-STAGE`, `make report-routed` | Worst setup and hold by clock pair at SS and FF for a stage's database (placement parasitics), and for the routed design in modes func and shift at SS, TT and FF on the views' SPEF. In mode shift OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so these reports time only the registers that no functional clock gate follows (6,120 endpoints); `signoff` times them all. |
| `make judge-route` | Setup and hold at one corner on parasitics extracted from a detailed-route pass's snapshot, and a picture of it. |
| `make judge-global-route` | Setup and hold at SS on the global route's parasitics and the nets whose guides run far beyond their span, to judge a global route before detailed routing. |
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
