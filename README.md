# Columbine-TSP

Columbine-TSP is the tile streaming port that sits beside the shared cache in each core cluster of a server processor. It takes tile descriptors from the cluster's matrix engine, splits them into 64-byte line requests, probes the private caches for each line over the snoop channel, reads the line from its home cache slice over one of four slice channels, reorders the returning lines in 18 SRAMs and delivers one 512-bit row per core cycle to the engine, in order, after SEC-DED check and correction. It is one flat block, `tsp_top`, in ASAP7 at 1.125 GHz, with on-block divide-by-2 (slice_clk) and divide-by-4 (cfg_clk) clock domains and 19 SRAM macros.

![Routed design](doc/routed.png)

The picture is the routed design of run 11 after one pass of the detailed router (`make report-routed`, scaled to 500 pixels). It shows the reorder buffer's 18 macros in three columns in the centre, the tracker in the north band, the keep-out in the north-east corner, and the engine pins west, snoop pins north, slice pins east. `doc/cts.png` is the design after the clock tree (run 08).

## Status

The design is not signed off (`signoff run`: SIGNOFF FAIL, run 11). It has its clock tree, with setup and hold repaired after it (run 08), a global route without overflow (run 09), and a detailed route of one router pass with 57,157 violations left (run 11; two passes leave 10,961, run 10), with fill, GDS, the hand-off views and a whole sign-off run in modes func and shift at SS, TT and FF (run 11). Fourteen sign-off checks pass, among them parasitics, corners, sdc, constrained and exceptions for the first time; drc fails, and gatesim, routing, power, ir, lvs, slack, clocks and electrical stay open with their figures in `signoff/pending`. The routed netlist drives scan_out from the chains' last flops in functional operation, which the gate simulation rejects; the stitch now gates scan_out with test_mode (aec3b91), which has been through the clock tree and global route (run 12) but not routed in detail. The RTL is frozen (below). Each figure below names the commit or run that gave it; run 08 comes from commit 862ab8e, run 09's global route from cba2dfa (the clock-tree database of run 08 through the committed global-route stage), run 10 from 7cb4e08 (run 08's clock-tree database with the trunk rule set as that commit builds it) and run 11 from bea30a7 (run 10's global route, one router pass, and everything after it).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput (workload, 10% dirty), queue depth 4 | 0.9 rows per core cycle (900 per kcycle) | 917 per kcycle | run 11 at bea30a7 (RTL of 25e14d3), signoff bench, `bench_rows_per_kcycle` |
| Throughput at queue depth 8, where the requirement states it | 900 per kcycle | 912 per kcycle | own script `python3 scripts/workload_depth.py --depth 8` at 25e14d3, outside the numbered runs |
| All-dirty tiles | own figure (at most 250 by the snoop data lane) | 247 per kcycle | run 11 at bea30a7, signoff bench |
| 65-line row pitch | own figure | 944 per kcycle | run 11 at bea30a7, signoff bench |
| Oldest line's last beat to row output | at most 11 core cycles | at most 8, asserted in every run | run 11 at bea30a7, signoff bench |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | run 11 at bea30a7, signoff mutants |
| Coverage | 90% of lines and of branches | 99.7% of lines, 99.3% of branches | run 11 at bea30a7, signoff coverage |
| Equivalence, RTL to the routed netlist | proven | passes (scan_en = 0) | run 11 at bea30a7 |
| Clock-domain crossings | every crossing by a listed scheme | passes | run 11 at bea30a7 |
| Netlist structure (latches, loops, drivers, unread inputs) | none unlisted | passes, with 22 unused APB write-data bits listed | run 11 at bea30a7 |
| Gate simulation (bench on the netlists) | every run passes | passes on the synthesized netlist; every run fails on the routed netlist at cycle 9, scan_out not low in functional operation (11 of 22 items) | run 11 at bea30a7 |
| Setup slack, routed, extracted parasitics | not negative | -743.8 ps at SS (619 of 59,482 endpoints, bank 1 write data), -485.1 at TT, -363.5 at FF; output setup -72.9 ps at SS | run 11 at bea30a7, `signoff run` |
| Hold slack, routed, extracted parasitics | not negative | mode func -22.8 / -33.8 / -44.6 ps at SS / TT / FF (28 / 665 / 3,220 endpoints); mode shift -102.5 / -75.7 / -65.4 ps on slice response inputs | run 11 at bea30a7, `signoff run` |
| Setup slack at SS after the clock tree (placement parasitics) | not negative | -38.3 ps (slice_clk to core_clk), 26 + 14 endpoints failing | run 08 at 862ab8e, `make report-cts_repair` |
| Hold slack at FF after the clock tree | not negative | +2.4 ps, after 11,313 hold buffers | run 08 at 862ab8e |
| Insertion delay | 350 ps core_clk, 420 ps divided | routed: core_clk 667.5 / 498.2 / 405.3 ps at SS / TT / FF, slice_clk 649.6 / 477.3 / 381.6, cfg_clk 597.4 / 431.8 / 338.5 | run 11 at bea30a7, `make clock-report` on the views' SPEF |
| Skew within a domain | 80 ps | routed: core_clk 124.8 ps at SS (101.8 TT, 89.2 FF); slice_clk and cfg_clk pass | run 11 at bea30a7 |
| Skew between core_clk and slice_clk on crossings | 80 ps | routed: core to slice 89.7 ps at SS (passes at TT, FF), slice to core 137.8 / 109.6 / 92.8 ps | run 11 at bea30a7 |
| Scan shift through every chain | every chain shifts | 16 chains pass on the routed netlist | run 11 at bea30a7, `make scan-shift` |
| No unknown control output after reset (four-state) | none | passes on the RTL and the routed netlist | run 11 at bea30a7, `make four-state` |
| Divided clocks' phase after div_sync | as the interface specifies | passes on the RTL and the routed netlist | run 11 at bea30a7, `make divider-sync` |
| Starting utilization, plan's definition | 54% | 54.04% (core 185.76 x 260.28 um, keep-out 92.88 x 51.84 um) | run 11 at bea30a7 (floorplan of 25e14d3), `make figures` |
| SLVT share of cells | at most 28% | 5.4% (6,370 of 117,371 cells) in the routed design | run 11 at bea30a7, `make figures` |
| Cells | about 50,000 (estimate) | 95,060 synthesized (25e14d3), 100,448 placed (run 08), 117,371 after the clock tree and hold repair and in the routed design | run 11 at bea30a7 (the run 08 tree, unchanged by routing) |
| Global route | no overflow | no overflow; setup at SS on global-route parasitics WNS -922.2 ps, TNS -13,352 ps (538 endpoints), worst on detoured write-data nets of bank 1 | run 09 at cba2dfa |
| Global route after the scan_out gate (run 12) | no overflow, setup not negative | no overflow in either build; WNS at SS on global-route parasitics -675.3 ps (A, committed floorplan) and -162.3 ps (B, `MACRO_ROW_GAP=4.32`), TNS -7,600 and -16,085 ps | run 12 at aec3b91, `make judge-global-route` |
| Detailed routing | no violation | 57,157 violations after the router's pass 0 (1 h 39 min, 42.2 GB) and 10,961 after pass 1 (run 10, 4 h 34 min for both); signoff's routing check 3 of 45 items, 6,086 shorts | run 11 at bea30a7 |
| DRC | none | 18 of 21 rule items fail, worst M4 and V4 | run 11 at bea30a7 |
| LVS | clean | 2,420 shorts, from the router's violations | run 11 at bea30a7 |
| Power and IR drop | see the requirements | not measured: the activity run fails on the routed netlist (scan_out) | run 11 at bea30a7 |
| Data slew | 320 ps | 130 pins over at SS, worst 1.902 ns on bank 1 write data | run 11 at bea30a7 |

The whole `signoff run` on the routed design (run 11, 103 minutes at `-j 6`) passed lock, design, size, bench, coverage, mutants, equiv, rtl, structure, crossings, placement, macros, grid, goals, parasitics, corners, sdc, constrained and exceptions; it recorded `runs/signoff.csv`. Open: a detailed route without violations (and with it DRC and LVS), the gate simulation, power and IR on a netlist with gated scan_out, timing closure at every corner in both modes, and the clock targets. Every open item stands in `signoff/pending` with its figure.

### RTL freeze

The RTL is frozen at commit 25e14d3 (`rtl/`, unchanged since). Synthesis gives 95,060 cells with 14,332 um2 of standard-cell area (16,746 um2 once every flop is at its scan size) and 19 SRAM macros of 6,782 um2. At 54% starting utilization by the plan's definition the core is 185.76 x 260.28 um and the die 190.08 x 264.60 um, with a keep-out of 92.88 x 51.84 um in the north-east corner. A change to the RTL now needs a reason from a report, a review or a failing test, written in its commit.

### Known weaknesses

- Scan output (run 11): the routed netlist of run 11 drives scan_out from the chains' last flops, so it toggles in functional operation against the interface specification; the gate simulation caught it. The stitch now adds an AND gate with test_mode on each scan_out; it has run through stitching, placement and the scan checks but not through a route.
- Hold repair after the tree is not robust (run 12): the same flow on the placement with the gated scan outputs left -61.0 ps of hold at FF after 12,651 buffers (the repair gave up), where run 08's met hold with 11,313.
- Reorder columns (run 12): parting the six macros of each column by 4.32 um (`MACRO_ROW_GAP`, default 0) took the worst setup at global route from -675.3 to -162.3 ps and saved 2,640 hold buffers, but 260 of bank 1's registers then missed by about 35 ps each (TNS -16,085 against -7,600); the two read in full start at gather registers whose clocks arrive 150 to 200 ps after the bank registers'. It is not adopted until a detailed route has judged it.
- Routing (run 09): at global route the worst paths end on bank 1's write-data registers in the channel between the middle and east SRAM columns, whose nets the router takes far round (761 um of guides for one net that spans 116 um), then on the slice queues and the delivery stage's syndrome registers; setup at SS is -922.2 ps there, against -38.9 ps for the placed database under the same route. Cutting the M6 power straps back from the columns changed nothing at placement (trial in run 09), so the cause of those routes is not yet found. The first detailed route did not finish its first pass in 68 minutes. With the clock trunk rule at double width (0.048 um on M5, outside the layer's width table) the first pass left 46,820 rect-only violations; at double spacing it leaves none, and the remaining 57,157 sit mostly at the cells' pins on M2 and M3 (run 10). Pass 1 brought them to 10,961 (run 10). The first two passes take 4.5 hours and up to 46 GB at 8 threads, the whole machine, so a route needs a session of its own; fewer violations from the first pass would shorten the later ones.
- Clock tree (run 08): with the root beside the clock pin insertion fell by about 100 ps, and still misses 350 and 420 ps at SS and TT. The clock-gate tree adds four to five buffer levels ahead of every functional clock gate; the tracker SRAM's read clock sets core_clk skew.
- Hold: 11,313 hold buffers after the tree (run 08); no hold repair has run on extracted parasitics. Of the 6,778 endpoints that repair took up, 2,814 are scan inputs (worst -77.5 ps at FF), 2,916 register D pins (-36.8) and 1,048 SRAM inputs (-83.8); 2,970 of the buffers stand in the two 10 um channels between the SRAM columns (run 10, on run 08's databases).
- The Liberty views carry arcs only for ports timed on core_clk: OpenSTA's `write_timing_model` ties no arc to a clock generated inside the block, so the slice, snoop and APB ports have none. The views carry no OCV derate. Flat timing with the netlist, SPEF and SDC is the hand-off for those ports.
- One drawn mutant survives (the bank arbitration's age, bit 7 stuck at 0 in `tsp_rob_write`), which changes only which of two waiting lines is written first, and no port-level test sees that order yet.
- The throughput margin over 900 is small: single seeds spread by about 10 rows per kcycle (seeds 1 to 8 at depth 4: 889 to 917).
- The gather's third line buffer, the 16-entry answer queue and the parking register are not in the protocol models and have not been through a design review.
- The scan shift simulation has no delays and no unknown values (Verilator), so it does not check hold on the shift paths. The clock report judges skew without the 5% derates.

## Using it

The project needs the tools of the machine image: `signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with pytest. `rumur` (a Debian package) is needed only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff run --early` and the floorplan and scan check. CI runs it through `.ci/run`. |
| `make bench` | The testbench on the RTL under `signoff`. |
| `make model` | The two Murphi protocol models in `proto/`. |
| `make place`, `make cts`, `make route` | Synthesis to detailed placement, the clock tree with its repairs, and global and detailed routing, in `build/flow/`, each stage saving its database. |
| `make final`, `make gds`, `make views` | The final database and netlist, the GDS, and the hand-off views (LEF, Liberty per corner, SPEF, netlist, GDS and the SDC for both modes) in `build/views/`. |
| `make report-STAGE`, `make report-routed` | Worst setup and hold by clock pair at SS and FF for a stage's database (placement parasitics), and for the routed design in modes func and shift at SS, TT and FF on the views' SPEF. In mode shift OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so these reports time only the registers that no functional clock gate follows (6,120 endpoints); `signoff` times them all. |
| `make judge-global-route` | Setup and hold at SS on the global route's parasitics and the nets whose guides run far beyond their span, to judge a global route before detailed routing. |
| `make congestion-picture` | The routing congestion heat map of the global route, in `build/flow/reports/`. |
| `make clock-report`, `make figures` | Insertion delay, skew per domain and crossing skew at SS, TT and FF; SLVT share and utilization. `DB=` names the database. |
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
