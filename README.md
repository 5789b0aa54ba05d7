# Columbine-TSP

Columbine-TSP is the tile streaming port that sits beside the shared cache in each core cluster of a server processor. It takes tile descriptors from the cluster's matrix engine, splits them into 64-byte line requests, probes the private caches for each line over the snoop channel, reads the line from its home cache slice over one of four slice channels, reorders the returning lines in 18 SRAMs and delivers one 512-bit row per core cycle to the engine, in order, after SEC-DED check and correction. It is one flat block, `tsp_top`, in ASAP7 at 1.125 GHz, with on-block divide-by-2 (slice_clk) and divide-by-4 (cfg_clk) clock domains and 19 SRAM macros.

![Routed design](doc/route_pass0.png)

The picture is the newest routed design, run 18 (RTL of b9e9c0a, flow of f6ef074), after pass 0 of the detailed router, with its violations still in (M1 hidden, scaled to 500 pixels): the reorder buffer's 18 macros in two facing columns of nine west of the middle, the tracker in the north band, the keep-out in the north-east corner, the engine pins west, snoop pins north and slice pins east. `doc/routed.png` is the first floorplan after one pass (run 11), and `doc/placed.png` the new floorplan placed (run 15).

## Status

The design is not signed off. The last whole `signoff run` is run 11's (SIGNOFF FAIL, on the first floorplan and RTL). Since then the RTL has changed with reasons from the reports (engine outputs from flops, reset copies by region, snoop beat 1 reserved), and the floorplan, the clock tree and the hold repair have been redesigned from run 11's causes; the new design has been judged at global route (runs 14 to 18) and after the detailed router's first pass (run 18). Bench, coverage and mutants pass on the current RTL (b9e9c0a). Every open item stands in `signoff/pending` with its figure.

Figures name the run and commit that gave them. Runs 14 to 18 are judged at global route, on global-route parasitics; run 11 is the last routed design, with extracted parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput (workload, 10% dirty), queue depth 4 | 0.9 rows per core cycle (900 per kcycle) | 908 per kcycle (seed 1); seeds 1 to 8: mean 906.9, lowest 903, in a window of 100,000 core cycles | signoff bench at b9e9c0a; `python3 scripts/workload_depth.py --depth 4 --seeds 1 2 3 4 5 6 7 8` at 8d66dda |
| Throughput at queue depth 8, where the requirement states it | 900 per kcycle | mean 910.4, lowest 907 (seeds 1 to 8) | `scripts/workload_depth.py --depth 8` at 8d66dda |
| All-dirty tiles | own figure (at most 250 by the snoop data lane) | 247 per kcycle | signoff bench at b9e9c0a |
| 65-line row pitch | own figure | 944 per kcycle | signoff bench at b9e9c0a |
| Oldest line's last beat to row output | at most 11 core cycles | 8, asserted in every run; equal to a lone line's with a younger line waiting for the bank | signoff bench at b9e9c0a |
| Peak delivery | one row per core cycle | 64 consecutive rows from a full reorder buffer | signoff bench at b9e9c0a (`peak`) |
| Mutants caught | at least 85%, 70% in control | 29 of 30, 20 of 20; the survivor is a reset copy whose term is redundant (below) | signoff mutants at b9e9c0a |
| Coverage | 90% of lines and of branches | 99.7% of lines, 99.3% of branches | signoff coverage at b9e9c0a |
| Equivalence, RTL to the netlist | proven | passes on run 11's routed netlist; not run on the current RTL, which has no final database yet | run 11 at bea30a7 |
| Gate simulation (bench on the netlists) | every run passes | run 11's routed netlist fails at cycle 9 (scan_out not gated then); not run since | run 11 at bea30a7 |
| Setup at global route, SS | not negative | -125.3 ps, TNS -8,675 ps (slot table decode -121.1 ps, then slice request and probe address registers near -28 ps) | run 18 at f6ef074 (RTL of b9e9c0a) |
| Hold at global route, SS | not negative | +7.5 ps | run 18 at f6ef074 (RTL of b9e9c0a) |
| Hold buffers after the tree | few, converged at FF | 2,735 HB4xp67, met | run 18 at f6ef074 (RTL of b9e9c0a) |
| Setup and hold, routed, extracted parasitics | not negative | last measured on the first floorplan: setup -743.8 ps at SS, hold func -44.6 ps at FF, shift -102.5 ps at SS (before the tester's timing was stated) | run 11 at bea30a7 |
| Insertion delay | 350 ps core_clk, 420 ps divided | core_clk 386.0 / 306.4 / 265.6 ps at SS / TT / FF; slice_clk 369.3 / 295.8 / 262.7; cfg_clk 367.3 / 275.9 / 226.5 | run 18 at f6ef074 (RTL of b9e9c0a), `make clock-report`, global-route parasitics |
| Skew within a domain | 80 ps | core_clk 75.5 / 60.9 / 52.8 ps; slice_clk 31.8 / 25.1 / 23.2; cfg_clk 2.1 / 1.6 / 1.3 | run 18 at f6ef074 (RTL of b9e9c0a) |
| Skew between core_clk and slice_clk on crossings | 80 ps | every crossing within 80 ps: worst 60.3 / 46.0 / 45.5 ps at SS / TT / FF | run 18 at f6ef074 (RTL of b9e9c0a) |
| Scan shift through every chain | every chain shifts | 16 chains pass on run 11's routed netlist | run 11 at bea30a7 |
| No unknown control output after reset (four-state) | none | passes on the RTL and the synthesized netlist | b9e9c0a, `make four-state` |
| Divided clocks' phase after div_sync | as the interface specifies | passes on the RTL and on run 11's routed netlist, through resets of each domain | run 13 at 4131f25 |
| Starting utilization, plan's definition | 54% | 53.98% (core 185.76 x 260.28 um, keep-out 92.88 x 51.84 um) | run 17 at f2afb64 (RTL of b9e9c0a), floorplan report |
| Die area | at most 50,300 um2 | 50,295 um2 (190.08 x 264.60 um) | outline of 25e14d3, fixed in `flow/config.mk` since 38f3d3b |
| SLVT share of cells | at most 28% | 4.3% at placement; 5.4% in run 11's routed design | run 18 at f6ef074 (RTL of b9e9c0a); run 11 at bea30a7 |
| Cells | about 100,000 placed (corrected plan) | 94,600 synthesized, 98,957 placed | b9e9c0a synthesis; run 18 at f6ef074 (RTL of b9e9c0a) |
| Global route | no overflow | none; 1,275,808 um | run 18 at f6ef074 (RTL of b9e9c0a) |
| Detailed routing | no violation | 42,881 violations after pass 0 (32 min, 40.0 GB at 8 threads; the first floorplan: 57,157 after 1 h 39 min); later passes not run | run 18 at f6ef074 (RTL of b9e9c0a) |
| Setup and hold after pass 0, SS, parasitics extracted from the snapshot | not negative | setup -130.2 ps, TNS -10,989 ps; hold -17.9 ps | run 18 at f6ef074 (RTL of b9e9c0a), `make judge-route` |
| DRC, LVS | clean | last measured on the first floorplan after one pass: 18 of 21 DRC rule items failing, 2,420 LVS shorts | run 11 at bea30a7 |
| Power and IR drop | 3% static drop per rail | not measured | not run (no activity on a routed netlist since run 11 at bea30a7) |

### RTL freeze

The RTL was frozen at 25e14d3 and changed after it, each time with the reason from a report in the commit: 8d66dda (engine outputs from flops, slice reset copies by region, snoop beat 1 reserved) and b9e9c0a (core reset copies by region). The freeze is declared again at b9e9c0a: 94,600 synthesized cells, with the outline of 25e14d3 unchanged (core 185.76 x 260.28 um, die 190.08 x 264.60 um, keep-out 92.88 x 51.84 um, fixed in `flow/config.mk`). The requirement's estimate of about 50,000 cells was corrected by the first synthesis (run 01): about 95,000 synthesized and 100,000 placed at `SLICE_QUEUE_DEPTH` = 4, with no unit shrunk and no logic added.

### Closed and open

Closed since run 11, each with its run, on global-route parasitics until a detailed route confirms them: the reorder floorplan's detours (longest detour at global route 226 um against 760, run 18); hold repair (2,735 HB4xp67 and met, against 11,313 to 12,651 buffers); skew within every domain and on every crossing at every corner, slice and cfg insertion at every corner, and core_clk insertion at TT and FF (run 18 at f6ef074); the engine outputs straight from flops and the reset fan-out (RTL); the design review cases R6 to R17 (doc/design_review.rst); the views with arcs on every port, the crossing-skew report and the divider-sync simulation through domain resets (run 13); the shift-mode port timing from the tester's drive timing (`signoff/tsp.toml`).

Open, in `signoff/pending`: a detailed route of the new floorplan (and with it DRC, LVS, routing, extracted timing at every corner in both modes, slew and the clock checks on extracted parasitics); setup at global route (-125.3 ps at SS, the slot table's decode); core_clk insertion at SS (386.0 ps; larger clock buffers made it worse, run 19 at 5936956); the gate simulation, power and IR on a routed netlist with gated scan_out; equivalence on the current RTL; release 1.0.

### Known weaknesses

- The detailed router has run one pass on the new floorplan (run 18: 42,881 violations, mostly end-of-line keep-outs and rechecks on M2 and M3 at cell pins). Its report is written only at the end of a route, so the violations have not been read by region and cell yet. On the first floorplan two passes took 4 h 34 min and 46 GB and left 10,961 violations (run 10); a whole route needs a session of its own.
- Core clock insertion at SS is 386.0 ps on global-route parasitics (run 18). The largest stages are the trunk's wire from the south-edge root to the die's middle and trunk buffers whose nets grow on the global route; the latest registers are bank write-data registers in the narrow register channel, where the router takes clock leaf nets the long way (about 1,100 clock nets detoured).
- The slot table's logic is pulled between the gather in the east, which sets a slot's state, and the delivery and descriptor in the west strip, which read and clear it, so some of its nets cross both columns; its read-pointer decode is the worst setup at global route (runs 17 and 18).
- The functional clock gates' enables were the worst setup endpoints at global route in run 16 (-110.0 ps): a gate's copies sit among their registers, ahead of them on the tree, and its enable reaches every copy.
- The HB4xp67 hold buffers are barred by the platform's dont-use list with every cell of fractional drive; their pin access has not been through the detailed router yet.
- One drawn mutant survives: channel 3's gather copy of the core reset stuck inactive (`tsp_clock_reset.sv`). The gather and the bank write logic reset on `core_rst | slice_rst`, and the slice reset is asserted whenever `rst_core_n` is low and released later, so no port can see it; the term is redundant, and the design is not changed for the mutant.
- The Liberty models give optimistic hold on block outputs (the late clock-to-output is used for hold, run 13), so the integration notes send output hold to flat timing.
- The gather's third line buffer, the 16-entry answer queue and the parking register are not in the protocol models. The message model cannot show the bundling deadlock (its readies are chosen freely), so the pipeline model carries it.
- The scan shift simulation has no delays and no unknown values (Verilator), so it does not check hold on the shift paths. The clock report judges skew without the 5% derates.
- Runs 14 to 18 ran at 4 or 6 threads, and the committed flow runs at `NUM_CORES` (4 by default); results at another thread count differ slightly.

## Using it

The project needs the tools of the machine image: `signoff` (the project's sign-off command; the design counts as signed off only when `make signoff` ends in SIGNOFF PASS and every project script passes), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with pytest. `rumur` (a Debian package) is needed only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff run --early` and the floorplan and scan check. CI runs it through `.ci/run`. |
| `make bench` | The testbench on the RTL under `signoff`. |
| `make model` | The two Murphi protocol models in `proto/`. |
| `make place`, `make cts`, `make route` | Synthesis to detailed placement, the clock tree with its repairs, and global and detailed routing, in `build/flow/`, each stage saving its database. |
| `make final`, `make gds`, `make views` | The final database and netlist, the GDS, and the hand-off views (LEF, Liberty per corner, SPEF, netlist, GDS and the SDC for both modes) in `build/views/`. |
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
