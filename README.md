# Columbine-TSP

Columbine-TSP is the tile streaming port that sits beside the shared cache in each core cluster of a server processor. It takes tile descriptors from the cluster's matrix engine, splits them into 64-byte line requests, probes the private caches for each line over the snoop channel, reads the line from its home cache slice over one of four slice channels, reorders the returning lines in 18 SRAMs and delivers one 512-bit row per core cycle to the engine, in order, after SEC-DED check and correction. It is one flat block, `tsp_top`, in ASAP7 at 1.125 GHz, with on-block divide-by-2 (slice_clk) and divide-by-4 (cfg_clk) clock domains and 19 SRAM macros.

![Routed design](doc/routed_run21.png)

The picture is the newest routed design, run 21 (de7302f, RTL of b9e9c0a), after the detailed router's last pass with 14 violations left and without the ECO (M1 hidden, 420 x 570 pixels): the reorder buffer's 18 macros in two facing columns of nine west of the middle, the tracker in the north band, the keep-out in the north-east corner, the engine pins west, snoop pins north and slice pins east. `doc/routed_run20.png` is run 20's route, `doc/route_pass0.png` run 18 after the router's first pass, `doc/routed.png` the first floorplan after one pass (run 11), and `doc/placed.png` the new floorplan placed (run 15).

## Status

The design is not signed off. The newest sign-off is run 21's, on the route of the design built again from the committed files at de7302f (RTL of b9e9c0a), without the ECO: **SIGNOFF OPEN**, 24 items passing and every failing item in `signoff/pending` (routing: 14 markers where two reorder macros abut; slack: setup -120.9 ps at SS, hold -21.4 ps at SS and -20.2 ps at FF; clocks: clock pin slew at TT; electrical: data slew and the scan_out ports' buffers). DRC (judged rules), LVS, gate simulation, equivalence, power and IR pass. Of the project's own checks, scan shift, four-state, divider sync and figures pass with their bad inputs failing, and the clock report fails on core_clk insertion at SS only (376.8 ps against 350); skew within every domain and on every crossing is met at every corner on extracted parasitics. The scripted ECO's repairs (setup to -54.8 ps, hold to +5.0 ps at FF, clock leaves under 54 ps) were made on run 21's route but its detailed route ran out of memory, so they are not in the signed database. Figures name the run and commit that gave them, on parasitics extracted from the routed design unless the row says otherwise; `runs/signoff.csv` holds run 21's figures (`--record`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput (workload, 10% dirty), queue depth 4 | 0.9 rows per core cycle (900 per kcycle) | 908 per kcycle (seed 1; signoff bench of run 21 at de7302f, in runs/signoff.csv); seeds 1 to 8: mean 906.9, lowest 903, in a window of 100,000 core cycles | signoff bench at b9e9c0a; `python3 scripts/workload_depth.py --depth 4 --seeds 1 2 3 4 5 6 7 8` at 8d66dda |
| Throughput at queue depth 8, where the requirement states it | 900 per kcycle | mean 910.4, lowest 907 (seeds 1 to 8) | `scripts/workload_depth.py --depth 8` at 8d66dda |
| All-dirty tiles | own figure (at most 250 by the snoop data lane) | 247 per kcycle | signoff bench at b9e9c0a |
| 65-line row pitch | own figure | 944 per kcycle | signoff bench at b9e9c0a |
| Oldest line's last beat to row output | at most 11 core cycles | 8, asserted in every run; equal to a lone line's with a younger line waiting for the bank | signoff bench at b9e9c0a |
| Peak delivery | one row per core cycle | 64 consecutive rows from a full reorder buffer | signoff bench at b9e9c0a (`peak`) |
| Mutants caught | at least 85%, 70% in control | 29 of 30, 20 of 20; the survivor is a reset copy whose term is redundant (below) | signoff mutants at b9e9c0a |
| Coverage | 90% of lines and of branches | 99.7% of lines, 99.3% of branches | signoff coverage at b9e9c0a |
| Equivalence, RTL to the netlist | proven | 6 of 6 on the routed netlist | run 21 at de7302f (RTL of b9e9c0a), route without the ECO, signoff equiv |
| Gate simulation (bench on the netlists) | every run passes | 24 of 24 on the routed netlist with gated scan_out | run 21 at de7302f (RTL of b9e9c0a), route without the ECO, signoff gatesim |
| Setup at global route, SS | not negative | -125.3 ps, TNS -8,675 ps (slot table decode -121.1 ps, then slice request and probe address registers near -28 ps) | run 18 at f6ef074 (RTL of b9e9c0a) |
| Hold at global route, SS | not negative | +7.5 ps | run 18 at f6ef074 (RTL of b9e9c0a) |
| Hold buffers after the tree | few, converged at FF | 2,718 HB4xp67, met (run 18: 2,735) | run 21 at de7302f (RTL of b9e9c0a) |
| Setup and hold, routed, extracted parasitics | not negative | func: setup -120.9 ps at SS (slot table, 192 endpoints, 8.4 ns in all); hold -21.4 SS, -19.5 TT, -20.2 FF (757 endpoints at FF, worst scan_in[9] to a scan input). shift: hold -17.8 SS, -15.0 TT, -19.9 FF. The ECO's repairs (setup -54.8 ps, hold +5.0 ps at FF) are not routed | run 21 at de7302f (RTL of b9e9c0a), route without the ECO, signoff slack |
| Insertion delay | 350 ps core_clk, 420 ps divided | core_clk max 376.8 / 299.3 / 259.6 ps at SS / TT / FF (mean 341.4 / 271.3 / 234.5); slice_clk 352.4 / 275.6 / 238.6; cfg_clk 350.4 / 264.6 / 218.0 | run 21 at de7302f (RTL of b9e9c0a), route without the ECO, `make clock-report` on the views' SPEF |
| Skew within a domain | 80 ps | core_clk 72.9 / 58.5 / 50.4 ps; slice_clk and cfg_clk within 48 ps | run 21 at de7302f (RTL of b9e9c0a), route without the ECO, `make clock-report` on the views' SPEF |
| Skew between core_clk and slice_clk on crossings | 80 ps | every crossing within 80 ps: worst 77.4 / 55.5 / 53.7 ps at SS / TT / FF (slice_clk to core_clk, hold) | run 21 at de7302f (RTL of b9e9c0a), route without the ECO, `make clock-report` on the views' SPEF |
| Scan shift through every chain | every chain shifts | 16 chains pass on the routed netlist | run 21 at de7302f (RTL of b9e9c0a), route without the ECO, `make scan-shift` |
| No unknown control output after reset (four-state) | none | passes on the RTL and the routed netlist | run 21 at de7302f (RTL of b9e9c0a), route without the ECO, `make four-state` |
| Divided clocks' phase after div_sync | as the interface specifies | passes on the RTL and on the routed netlist, through resets of each domain | run 21 at de7302f (RTL of b9e9c0a), route without the ECO, `make divider-sync` |
| Starting utilization, plan's definition | 54% | 53.98% (core 185.76 x 260.28 um, keep-out 92.88 x 51.84 um) | run 17 at f2afb64 (RTL of b9e9c0a), floorplan report |
| Die area | at most 50,300 um2 | 50,295 um2 (190.08 x 264.60 um) | outline of 25e14d3, fixed in `flow/config.mk` since 38f3d3b |
| SLVT share of cells | at most 28% | 6.7% of cells (7,012 of 104,185), routed | run 21 at de7302f (RTL of b9e9c0a), route without the ECO, `make figures` |
| Cells | about 100,000 placed (corrected plan) | 94,600 synthesized, 104,185 placed after routing (cell area 18,169 um2, 57.31% utilization) | b9e9c0a synthesis; run 21 at de7302f (RTL of b9e9c0a), route without the ECO |
| Global route | no overflow | none; 1,276,055 um | run 21 at de7302f (RTL of b9e9c0a) |
| Detailed routing | no violation | 14 violations after pass 9, all M4 spacing where two reorder macros of a column abut (cause in runs/21), 2 h 18 min at 8 threads, 45.3 GB peak; 1,067,032 um of wire, 1,370,208 vias (run 20: 15 violations) | run 21 at de7302f (RTL of b9e9c0a) |
| DRC, LVS | clean | signoff drc passes (3 of 3; the kit's stock-rule markers are not judged), signoff lvs passes (7 of 7); the router's 14 spacing markers fail signoff routing | run 21 at de7302f (RTL of b9e9c0a), route without the ECO |
| Power and IR drop | 3% static drop per rail | 154.7 mW from the workload's activity; signoff ir passes (run 20: 2.12%, 14.9 mV) | run 21 at de7302f (RTL of b9e9c0a), route without the ECO, signoff power and ir |
| Clock pin slew at TT, data slew | 60 ps at TT on clock pins; 320 ps on data pins | clock: 74.7 ps on 1,905 of 28,831 pins; data: 196 pins over 320 ps at SS, worst 563.9 ps at the clock gate copies' scan enable; 16 scan_out ports without a buffer | run 21 at de7302f (RTL of b9e9c0a), route without the ECO, signoff clocks and electrical |

### RTL freeze

The RTL was frozen at 25e14d3 and changed after it, each time with the reason from a report in the commit: 8d66dda (engine outputs from flops, slice reset copies by region, snoop beat 1 reserved) and b9e9c0a (core reset copies by region). The freeze is declared again at b9e9c0a: 94,600 synthesized cells, with the outline of 25e14d3 unchanged (core 185.76 x 260.28 um, die 190.08 x 264.60 um, keep-out 92.88 x 51.84 um, fixed in `flow/config.mk`). The requirement's estimate of about 50,000 cells was corrected by the first synthesis (run 01): about 95,000 synthesized and 100,000 placed at `SLICE_QUEUE_DEPTH` = 4, with no unit shrunk and no logic added.

### Closed and open

Closed on the routed design of run 21 (and of run 20 before it), by sign-off: DRC on the judged rules, LVS, gate simulation on the routed netlist with gated scan_out, power and static IR drop, equivalence on the current RTL, port skew on every interface, the crossings; and by the project's checks on the routed netlist and extracted parasitics: scan shift through the 16 chains, four-state, divider sync, skew within every domain and between core_clk and slice_clk on every crossing at SS, TT and FF, slice and cfg insertion. Closed earlier, each with its run: the reorder floorplan's detours (run 18); hold repair after the tree (2,718 HB4xp67 in run 21, against 11,313 to 12,651 buffers on the first floorplan); the engine outputs straight from flops and the reset fan-out (RTL); the design review cases R6 to R17 (doc/design_review.rst); the views with arcs on every port, the crossing-skew report and the divider-sync simulation through domain resets (run 13); the shift-mode port timing from the tester's drive timing (`signoff/tsp.toml`).

Open, in `signoff/pending`: 14 router violations where two reorder macros of a column abut (a floorplan change); setup at SS (-120.9 ps, the slot table's decode) and hold at every corner (about -20 ps) in both modes; clock pin slew at TT (74.7 ps on 1,905 pins); data slew (196 pins at SS, worst on the clock gate copies' scan-enable net) and the scan_out ports' buffers; core_clk insertion at SS (376.8 ps against 350). The ECO repairs all but the first and the last, but its detailed route ran out of memory (run 21). Release 1.0 is not made.

### Known weaknesses

- The detailed router leaves 14 M4 spacing markers, one at each place where two reorder macros of a column abut: the upper macro's `rd_out[0]` pin lies 48 nm above its bottom edge and the macro below obstructs M4 up to that edge (run 21; run 20 left 15 of the kind). A space between stacked macros would remove them, but with the columns' top held at the keep-out's lower edge and macros on the 2.16 um `FLOORPLAN_GRID`, seven such spaces (15.12 um) do not fit in the core's height, so the floorplan needs another arrangement (a finer grid for the macros, or a lower top for the columns); not yet made. A whole route takes about 2 h 20 min at 8 threads and 45 GB, so `make signoff` from a clean checkout takes about 5 hours and no clean-checkout run has been made.
- The ECO's setup step repairs on the placement estimate, since the estimate from the global route stopped with RSZ-0074 on run 21's route; that estimate is optimistic (-12.3 ps against -54.8 ps on the extracted parasitics in run 21), so the repair stops short. Its detailed route starts from the routed wires and needs more memory than a first route (killed at 49 GB at 8 threads), so it runs at 4 threads.
- The clock figures of run 20 were estimated from the routed database's global-route guides; from run 21 `make signoff` gives the clock report the views' extracted SPEF. `clock-report-faults` stopped with EST-0005 in run 20 and did not show its failure; in run 21 it estimates the faulty database from placement and fails as it should.
- Core clock insertion at SS is 376.8 ps at most, 341.4 ps on average, on extracted parasitics (run 21; 385.6 ps on run 20's global-route estimate). The largest stages are the trunk's wire from the south-edge root to the die's middle and trunk buffers whose nets grow on the global route; larger buffers made it worse (run 19).
- The slot table's logic is pulled between the gather in the east, which sets a slot's state, and the delivery and descriptor in the west strip, which read and clear it, so some of its nets cross both columns; its read-pointer decode is the worst setup (runs 17, 18, 20 and 21).
- One scan-enable net drives the SE pins of 45 clock gate copies across about 100 x 85 um from one BUFx16f (563.9 ps slew at SS, runs 20 and 21); the scan-enable tree is not buffered by region, and only the ECO, which is not routed, repairs it.
- The HB4xp67 hold buffers are barred by the platform's dont-use list with every cell of fractional drive.
- One drawn mutant survives: channel 3's gather copy of the core reset stuck inactive (`tsp_clock_reset.sv`). The gather and the bank write logic reset on `core_rst | slice_rst`, and the slice reset is asserted whenever `rst_core_n` is low and released later, so no port can see it; the term is redundant, and the design is not changed for the mutant.
- The Liberty models give optimistic hold on block outputs (the late clock-to-output is used for hold, run 13), so the integration notes send output hold to flat timing.
- The gather's third line buffer, the 16-entry answer queue and the parking register are not in the protocol models. The message model cannot show the bundling deadlock (its readies are chosen freely), so the pipeline model carries it.
- The scan shift simulation has no delays and no unknown values (Verilator), so it does not check hold on the shift paths. The clock report judges skew without the 5% derates.
- Runs 14 to 18 ran at 4 or 6 threads before routing and the router at 8 (`ROUTE_CORES`); the committed flow runs at `NUM_CORES` (4 by default) before routing; results at another thread count differ slightly.
- Run 21's sign-off was made on a database built by hand-chosen `FINAL_SOURCE=route` after the ECO's route failed; `make signoff` with the default (`FINAL_SOURCE=eco`) would stop at the ECO's route for want of memory on this machine.

## Using it

The project needs the tools of the machine image: `signoff` (the project's sign-off command; the design counts as signed off only when `make signoff` ends in SIGNOFF PASS and every project script passes), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with pytest. `rumur` (a Debian package) is needed only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff run --early` and the floorplan and scan check. CI runs it through `.ci/run`. |
| `make bench` | The testbench on the RTL under `signoff`. |
| `make model` | The two Murphi protocol models in `proto/`. |
| `make place`, `make cts`, `make route` | Synthesis to detailed placement, the clock tree with its repairs, and global and detailed routing, in `build/flow/`, each stage saving its database. |
| `make eco` | The scripted ECO on the routed database (its route step ran out of memory in run 21; `make final FINAL_SOURCE=route`, and so `make signoff FINAL_SOURCE=route`, builds the final database from the route without it): setup and slew repair at SS, clock leaf sizing at TT, hold repair at FF with the scan_out buffers, each in a session of its own, then a global route of the whole design and the detailed router on the standing wires, fill and extraction (`build/flow/eco.odb`). |
| `make final`, `make gds`, `make views` | The final database (from the ECO's database) and netlist, the GDS, and the hand-off views (LEF, Liberty per corner, SPEF, netlist, GDS and the SDC for both modes) in `build/views/`. |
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
