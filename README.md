# Columbine-TSP

Columbine-TSP is the tile streaming port that sits beside the shared cache in each core cluster of a server processor. It takes tile descriptors from the cluster's matrix engine, splits them into 64-byte line requests, probes the private caches for each line over the snoop channel, reads the line from its home cache slice over one of four slice channels, reorders the returning lines in 18 SRAMs and delivers one 512-bit row per core cycle to the engine, in order, after SEC-DED check and correction. It is one flat block, `tsp_top`, in ASAP7 at 1.125 GHz, with on-block divide-by-2 (slice_clk) and divide-by-4 (cfg_clk) clock domains and 19 SRAM macros.

![Routed design](doc/routed_run43.png)

Run 43's routed design (M1 hidden; run 35's is `doc/routed_run35.png`): the reorder buffer's 18 macros in two facing columns west of the middle, the tracker in the north band, the keep-out in the north-east corner, engine pins west, snoop pins north and slice pins east.

## Status

The current RTL (0d75068) holds 8 answers in the probe unit's answer queue instead of 16, so that the block sustains its throughput figure at 25% dirty lines when the snoop partner offers its answers in random order (runs/42). Its first layout, run 42 (`make signoff NUM_CORES=8 SIGNOFF_CORES=11 SIGNOFF_ARGS=--record` in an empty build folder of a clean clone at 797b87b), routed clean on the router's check and passed every sign-off item that printed before the machine was shut down (slack 42 of 42, electrical 13 of 13, lvs, gatesim 24 of 24, equiv, power among them), but drc failed on one V1.S.2 marker: the router's access via on an ICGx8DC clock gate's CLK pin, corner to corner with the cell's own V1, a rule that the router does not check. The flow of fc51ecc puts V1 guards on that pin while the router runs. Run 43, the same command at fc51ecc, routed clean on the router's check after pass 8 with the guards (5,445 on 1,089 ICGx8DC cells), and its Vt-swap ECO read setup +10.6 ps at SS and hold +4.5 ps at FF on the route's extraction (runs/43); `signoff run signoff/tsp.toml -j 11 --record` on it (the recipe of `make signoff`) ended **SIGNOFF PASS** (27 items: drc, slack, electrical, clocks, routing, lvs, gatesim among them) and every project check that the recipe runs passed, with each bad input failing (runs/43, `runs/signoff.csv`). The throughput misses below stay listed in `signoff/pending`, so not every target is met. The layout figures in the table that name run 41 are of the previous RTL and have not been replaced by run 43's yet, except where a row names run 43. The layout figures below are run 41's, of the previous RTL (e0f5da0), which differs from the current RTL only in the answer queue's depth: `signoff run signoff/tsp.toml -j 11 --record` on it ended SIGNOFF FAIL on electrical (data slew at FF, 324.8 ps on 4 pins of one wire-bound net against 320, which the Vt-swap ECO can't take since its driver is SL already) and on a stale slack row; every slack item passed (setup +10.3 ps at SS, hold +0.8 ps at FF) and the other 25 checks passed, clocks among them (runs/41).

The signed-off layout is run 35, of the previous RTL (573806c): run 30's route followed by `flow/eco_run30.sh` at 5ec5016 (run 33's metal ECO, two edits drawn by hand and the Vt-swap ECO). `signoff run signoff/tsp.toml -j 11 --record` on it ends **SIGNOFF PASS** (27 items), and so does the run with the release bars (28 items); the project's own checks pass on it. Release 2.0 (tag `v2.0`, `doc/release-2.0.rst`) is that layout, with the integration notes in `doc/integration.rst`. Release 1.0 (`doc/release-1.0.rst`) was run 23's layout of the RTL of b9e9c0a, which was not signed off.

On the current RTL, `dirty25_any_order` reads 902 to 922 rows per kcycle at depth 8 over seeds 1 to 24 (887 to 906 over seeds 1 to 12 on e0f5da0). The sustained figure at the latency limits is still missed over 60,000 cycles on some seeds: 897 to 905 at depth 8 and 897 to 907 at depth 16 over seeds 1 to 24, with 4 and 6 seeds under 900; over 240,000 cycles (`latency_limits_long`, seeds 1 to 24) it reads 898 to 903 at depth 8, with seeds 18 and 21 under 900, and 900 to 904 at depth 16. The test's partners hold their probe plus slice mean just under 220 ns, and their slices' queues are part of it, so the figure and the mean move together: one slice cycle less of slice delay gives 902 to 908 at depth 8 at 217.5 to 218.3 ns, and the seeds under 900 are those whose means lie nearest 220 ns (runs/44). Sending each clean answer's read one slice edge sooner (`runs/44-answer-push.patch`, not on main) reads 900 to 908 at depth 8 and 898 to 909 at depth 16, and 901 to 907 and 902 to 906 over 240,000 cycles (seeds 1 to 24), but its paths from the tracker macro miss setup at placement by about 60 ps; with its tracker entries released a cycle later (`runs/44-answer-push-late-release.patch`) it places at -35.9 ps (72 endpoints) and -34.4 ps on core_clk to slice_clk (59), against main's -39.0 and -21.7, and reads 899 to 907 at depth 8 (seeds 13 and 15 under 900, seed 13 at 220.1 ns) and 900 to 908 at depth 16, so which seeds miss moves with the block's cycle timing; no other change of the block was found that moves the figure (runs/42). Those misses and 25% dirty lines at the built depth of 4 (882 to 891) stand in `signoff/pending` with their figures and causes, so not every target is met.

The layout figures below are run 43's (fc51ecc, RTL of 0d75068; `runs/43-v1-guards-layout.rst`, `runs/signoff.csv`) where a row names run 43, and otherwise run 41's, of the previous RTL e0f5da0 (records in `runs/41-gate-copies-and-enable-margin.rst` and `runs/signoff.csv`), except for the rows that name run 35, the signed-off layout of 573806c. The throughput figures are of the current RTL (0d75068) unless a row names another commit. Earlier layouts and their figures are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Layout of the current RTL (0d75068) | signed off | **SIGNOFF PASS**, 27 items; setup +10.6 ps at SS, hold +4.5 ps at FF; project checks pass (run 42 at 797b87b had left one V1.S.2 marker) | `make signoff` in an empty folder of a clean clone at fc51ecc, run 43 |
| Layout of the previous RTL (e0f5da0) | signed off | **not signed off**: SIGNOFF FAIL on electrical (data slew at FF) and on a slack pending row that matched no miss; 25 checks pass | `signoff run -j 11 --record`, run 41 (RTL of e0f5da0, flow of e471ddb) |
| Sign-off, run 35 (RTL of 573806c) | SIGNOFF PASS | **SIGNOFF PASS**, 27 items: slack, clocks (16 of 16), electrical, routing (5 of 5), drc, lvs, parasitics, gatesim, equiv, rtl, crossings, power, ir, sdc, exceptions, constrained and goals among them; 28 with `--release` | `signoff run -j 11 --record`, run 35 (RTL of 573806c) |
| Setup and hold | not negative | setup +10.6 ps at SS, hold +4.5 ps at FF (recorded figures), modes func and shift at SS, TT and FF | signoff slack, run 43 (`make signoff` at fc51ecc, RTL of 0d75068) |
| Clock insertion | 350 ps core_clk, 420 ps divided | core_clk 327.6 / 257.2 / 223.0 ps at SS / TT / FF; slice_clk 346.5, cfg_clk 348.1 at SS | `make clock-report`, run 41 (flow of e471ddb, RTL of e0f5da0) |
| Skew within a domain and on crossings | 80 ps | core_clk 41.4 / 35.4 / 32.1 ps at SS / TT / FF, slice_clk -39.1 at SS; crossings within 59.5 | `make clock-report`, run 41 (flow of e471ddb, RTL of e0f5da0) |
| Clock pin slew at TT | 60 ps | 48.893 ps at most, 0 of 28,911 pins over | signoff clocks, run 41 (flow of e471ddb, RTL of e0f5da0) |
| Data slew and capacitance | 320 ps, library limits | met: electrical 13 of 13 (no data slew over 300 ps at any corner on the ECO's extraction) | signoff electrical, run 43 (`make signoff` at fc51ecc, RTL of 0d75068) |
| Routing, DRC, LVS | clean | router clean after pass 8; drc 3 of 3, routing 5 of 5, lvs 7 of 7; 1,174,970 um of wire | signoff routing, drc and lvs, run 43 (`make signoff` at fc51ecc, RTL of 0d75068) |
| Power and static IR drop | 3% per rail | 160.7 mW (workload, TT); ir 2 of 2 passed | signoff power and ir, run 43 (`make signoff` at fc51ecc, RTL of 0d75068) |
| Equivalence and gate simulation | proven, every run passes | equiv 6 of 6; 24 of 24 bench runs on the synthesized and routed netlists | signoff equiv and gatesim, run 43 (`make signoff` at fc51ecc, RTL of 0d75068) |
| Scan, four-state, divider sync | pass, with each bad input failing | 16 chains shift on the routed netlist; all pass, each bad input fails | project checks of `make signoff`, run 43 (`make signoff` at fc51ecc, RTL of 0d75068) |
| SLVT share of cells | at most 28% | 8.6% (9,594 of 112,005) | `make figures`, run 43 (`make signoff` at fc51ecc, RTL of 0d75068) |
| Starting utilization, plan's definition | 54% (the check allows 1.5 points) | 55.05% on the current RTL; 55.25% on e0f5da0 (run 41); 54.18% on 573806c (run 35) | CI's `make check-floorplan` in a clean clone at 1939846 (RTL of 0d75068), and `make figures`, run 41 |
| Die area | at most 50,300 um2 | 50,295 um2 (190.08 x 264.60 um) | outline in `flow/config.mk`, unchanged since 38f3d3b |
| Cells | about 100,000 placed (corrected plan) | 98,686 synthesized; 104,276 placed; 19,613 um2 of cells | run 43 (`make signoff` at fc51ecc, RTL of 0d75068) |
| Mutants | 85%, 70% in control | 29 of 30, 20 of 20 | `make function` on the tree of 797b87b (RTL of 0d75068) |
| Coverage | 90% of lines and branches | 701 of 701 lines, 296 of 296 branches | `make function` on the tree of 797b87b (RTL of 0d75068) |
| Throughput, workload (10% dirty), depth 4 (built) | 900 per kcycle | 915 to 918 over seeds 1 to 4 (573806c: 907 to 914) | `scripts/workload_depth.py --depth 4 --seeds 1 2 3 4 --tests workload,pitch256` at 797b87b (RTL of 0d75068) |
| Throughput, 16-row tiles of pitch 256 lines and 65-line pitch | 900 per kcycle, own figure | 951 to 955 (seeds 1 to 4), and 951 for pitch 65 | the same at 797b87b, and `make function` on the tree of 797b87b (RTL of 0d75068) |
| All-dirty tiles | own figure (at most 250) | 249 per kcycle | `make function` on the tree of 797b87b (RTL of 0d75068) |
| Throughput, workload, depth 8 | 900 per kcycle | 916 to 918 (seeds 1 to 4) | `scripts/workload_depth.py --depth 8 --seeds 1 2 3 4` at 797b87b (RTL of 0d75068) |
| Throughput at 25% dirty lines, depth 8 | 900 per kcycle | 952 to 957 random, 955 to 962 every fourth line (seeds 1 to 12) | `make throughput-depth8` at 797b87b (RTL of 0d75068) |
| Sustained throughput at the latency limits (10% dirty, partner means 106.9 to 107.0 and 218.9 to 219.9 ns), over 240,000 core cycles, depth 8 | 900 per kcycle | **missed** on 2 seeds of 24: 898 to 903 (seeds 18 and 21 read 898 and 899); listed | `make throughput-depth8` (`latency_limits_long`, 24 seeds) at abd3e14, runs/44 (RTL of 0d75068) |
| The same over 240,000 core cycles, depth 16 | 900 per kcycle | 900 to 904 over seeds 1 to 24 | `make throughput-depth16` (`latency_limits_long`, 24 seeds) at abd3e14, runs/44 (RTL of 0d75068) |
| Throughput at the latency limits over 60,000 core cycles, depth 8 | 900 per kcycle | **missed** on 4 seeds of 24: 897 to 905 (mean 901.8), the four with means of 219.6 to 219.9 ns; listed | `make throughput-depth8` (`latency_limits`) at 797b87b (RTL of 0d75068) |
| Throughput at the latency limits over 60,000 core cycles, depth 16 | 900 per kcycle | **missed** on 6 seeds of 24: 897 to 907 (mean 902.4); listed | `make throughput-depth16` at 797b87b (RTL of 0d75068) |
| Throughput at 25% dirty lines, snoop answers in random order, depth 8 | 900 per kcycle | 902 to 922 over seeds 1 to 24 (mean 910.9; e0f5da0: 887 to 906 over seeds 1 to 12) | `make throughput-depth8` at 797b87b (RTL of 0d75068) |
| Throughput at 25% dirty lines, depth 4 (built) | 900 per kcycle | **missed**: 882 to 890, and 887 to 891 with every fourth line dirty (573806c: 854 to 865); listed | `scripts/workload_depth.py --depth 4 --seeds 1 2 3 4 --tests dirty25,dirty25_even` at 797b87b (RTL of 0d75068) |
| Channel hash, tiles of power-of-two pitch | no channel above 8 of 16 rows | met at every pitch 2^k, k = 0 to 45; the 1,024-row check passes (276 of 1,024 at most, pitch 31; limit 276) | `python3 -m pytest -q model` in CI's `make ci` at 7ec6092 |
| Oldest line's last beat to row output | at most 11 core cycles | 6 (573806c: 8), asserted in every bench run | sign-off bench in CI's `make ci` (`latency`) at 7ec6092 (RTL of e0f5da0) |
| Peak delivery | one row per core cycle | 64 consecutive rows from a full reorder buffer, asserted (`peak`) | sign-off bench in CI's `make ci` at 7ec6092 (RTL of e0f5da0) |

### RTL freeze

The RTL was frozen at 25e14d3 and changed after it, each time with the reason from a report in the commit: 8d66dda (engine outputs from flops, slice reset copies by region, snoop beat 1 reserved), b9e9c0a (core reset copies by region), bbcf638 (four snoop line buffers and the data lane's room rule, for throughput at 25% dirty lines), 83a0966 (the channel hash's masks), 573806c (the head's row index counted instead of stored in each slot, for the starting utilization), e0f5da0 (the slot's loop shortened in three places, for the sustained figure at the latency limits) and 0d75068 (an answer queue of 8 instead of 16, for 25% dirty lines with snoop answers in random order). The outline of 25e14d3 is unchanged (core 185.76 x 260.28 um, die 190.08 x 264.60 um, keep-out 92.88 x 51.84 um, fixed in `flow/config.mk`). The first synthesis (run 01) corrected the requirement's estimate of about 50,000 cells to about 95,000 synthesized and 100,000 placed, with no unit shrunk and no logic added.

### Closed and open

Closed on the RTL of 573806c by run 35: every item of the sign-off command, and the project's checks (clock report at every corner, scan shift, four-state, divider sync, SLVT share, starting utilization).

Closed on the RTL of e0f5da0 by run 41: every sign-off check but electrical (slack, clocks, routing, drc, lvs, parasitics, equiv, gatesim, power, ir, crossings, sdc, constrained, exceptions, bench, coverage, mutants and goals among them) and the project's checks but the clock report's bad input.

Closed on the current RTL (0d75068): 25% dirty lines with snoop answers in random order at depth 8 (902 to 922 over seeds 1 to 24), the sustained figure at the latency limits over 240,000 core cycles at depth 16, the function checks (bench, coverage, mutants), and the clock report's bad input, which `tests/cases/clock_faults.tcl` now places by a timing query on a leaf with a crossing endpoint (it failed the clock report on crossing skew on run 41's database).

Closed on the current RTL by run 43 (`make signoff` at fc51ecc): every item of the sign-off command (SIGNOFF PASS, 27 items) and the project's checks.

Open: the throughput misses listed in `signoff/pending` (the latency limits over 60,000 cycles at depths 8 and 16 and over 240,000 cycles at depth 8, and 25% dirty lines at depth 4), which sign-off does not judge; the block meets its sign-off checks but not every throughput target. The metal ECO (`make eco-metal`, `flow/eco_metal.tcl`), named for run 41's data slew miss, has not run on run 41's route, and run 42's flow repairs data slew at FF with a 30% margin before routing instead; the metal ECO stays outside `make signoff` and CI and last ran within `flow/eco_run30.sh` at 5ec5016 (runs/33 and 35). The ECO scripts of run 35 (`flow/eco_run30.sh`, `flow/eco_run30_wire.tcl`, `flow/eco_run33_clock.tcl`) run on run 30's database only, outside `make signoff` and CI, and were last run at 5ec5016; `make eco` (`flow/eco.tcl`) last ran at de7302f (runs/21).

### Known weaknesses

- Run 35's layout is not what `make views` builds from an empty folder. Its net names, guard boxes and the two hand-drawn edits belong to run 30's route, so `make signoff` from an empty folder builds the flow's own layout, which at this commit is run 43's (the flow gave the same databases at 4 and 8 threads up to the global route, and the router is pinned at 12 threads). The clock edit was judged on the flow's extraction and on the router's check over a window before the sign-off; a first window that left out the cut missed five markers that sign-off's routing item found.
- Run 41's margins at sign-off are thin: hold +0.8 ps at FF on a scan shift path, setup +10.3 ps at SS, and data slew 317.3 ps at SS on the net that misses at FF. Its Vt-swap ECO read hold -2.3 ps at FF on the input `div_sync` into `error_status[5]` where sign-off passed it, so the two extractions differ by a few ps at FF in both directions.
- The enables' derate in the repairs before routing (1.12) rests on one path's shortfall between the global route's estimate and the route (run 40), and clock gate copies of at most 32 registers left 11 ps of clock pin slew margin at TT on run 41; neither has been read on a second layout.
- The metal ECO's router reroutes the whole die. Kept wires made it stop on DRT-1231 at pins that no edit had touched (three tries), and with every net unwired it left one two-pin net without a wire and reported nothing, which only sign-off's lvs found. The router's own check does not see V1.S.2 (a via's corner beside a cell's own V1), and sign-off's drc runs on 108 of the die's 540 windows, so such a via outside them would go unseen. The route's V1 guards (`flow/detail_route.tcl`, `make check-v1-guards`) cover the CLK pin of ICGx8DC alone, the one pin on which sign-off's drc has found such a marker (runs 30 and 42). `python3 scripts/v1_guards.py --survey` finds places of the same kind (a VIA12 cut on a pin's M1 at 18 to 23 nm corner to corner from the cell's own V1) on ICGx8DC's ENA, on the CLK pins of the smaller clock gates (ICGx2, ICGx3, ICGx5) and of the scan flop SDFHx1, and on other cells' pins; those have no guard.
- The Vt-swap ECO reads hold on the route's own extraction. On run 29's two snoop data inputs it read +1.2 ps where sign-off read -6.5 ps, so its 3 ps margin does not cover the difference between the two extractions at FF.
- `make signoff` builds the final database from the Vt-swap ECO (`make eco-vt`), which swaps no clock cell or hold buffer and adds no buffer, so it can't take a slew miss whose driver is already SL (run 25); it slows registers and data cells only for hold, one flavour a round. The resizing ECO (`make eco`) is not in `make signoff`: its detailed route reroutes nearly every net, and its hold step repairs with the fast corner alone.
- Data slew at FF on wire-bound nets whose drivers are SL already was missed in runs 25, 26 and 41, where the global route read such nets up to 118 ps low. The repair before routing has a session at FF with a 30% margin (224 ps), which rests on run 41's one net (27% low on its global route). The metal ECO that gives such nets a second driver (`make eco-metal`) is not in `make signoff`.
- The Liberty models carry only the late clock-to-output delay, which OpenSTA uses for hold too: read back under a stub top they overstate output hold slack by 117 to 149 ps at SS and 61 to 77 ps at FF (run 35), so the integration notes send output hold to flat timing.
- The router's session still crashes in its destructor at exit (run 23); the route recipe accepts the exit status only once the database is marked written.
- The slot table's logic is pulled between the gather in the east, which sets a slot's state, and the delivery and descriptor in the west strip, which read and clear it, so some of its nets cross both columns.
- The HB4xp67 hold buffers are barred by the platform's dont-use list with every cell of fractional drive.
- The probe pipeline's protocol model (`proto/tsp_probe_pipeline.m`) follows the probe unit and the slice request queue of the current RTL with two snoop line buffers (four pass too, but take 4 min 24 s alone), six entries and an answer queue of 3, against four buffers, 128 entries and 8 in the RTL. It leaves out more than one slice channel, the probe queue, addresses and data, stale clean acks, out-of-sequence beats, the lost write-back count and the order of reads at the request port flop, and does not check the ready rule at 8 entries or a stale answer whose entry is taken again before it is processed (`proto/README.rst`). The gather's third line buffer is not in the protocol models; the message model cannot show the bundling deadlock (its readies are chosen freely), so the pipeline model carries it.
- The bench's 25% dirty-line tests fail at depth 4 and are not in the sign-off bench's list; `make throughput-depth8` runs them at depth 8 in CI. The `dirty25_even` test missed by only 6 to 12 per kcycle at depth 8 before bbcf638 and already passed at depth 16, so it is a weak test of the line buffers.
- The sustained figure at the latency limits has at most 4 rows per kcycle of margin over 240,000 cycles (-2 on seed 18 at depth 8), and the partners' probe plus slice mean rises with the block's rate to 219.9 ns, 0.1 ns from the condition; at one slice cycle more of slice delay every seed leaves the condition (220.3 to 221.2 ns, runs/44). The starting utilization, 55.05% (55.25% on e0f5da0), leaves 0.45 points of the floorplan check's 1.5, so the snoop line buffers, which would serve random answer order as well as the shorter answer queue, can't grow.
- `dirty25_any_order` meets 900 with 2 rows per kcycle of margin on its worst seed (902, seeds 1 to 24) and is judged over 60,000 cycles only.
- In `latency_limits` the block's own `slcN_rsp_ready` stalls (20 to 60 of a window's 30,000 slice edges per channel) push later first offers back, which makes the test slightly stricter. The test uses random pitches only. Its partners' means rise with the block's rate, because the lanes queue longer: with slot storage taken at the read, five of twelve runs read 220.1 ns and left the condition at 901 to 903 rows per kcycle (runs/36).
- The bench's snoop partner keeps the rule that answers for one line stay in order by construction: no bench check fails when the partner breaks it (the collision test passed with the rule deleted, in a work copy), and in `dirty25_any_order` two answers for one line rarely meet. That test's cause (late answers holding the slots of the rows behind them) is read from the spread of answer times, not measured slot by slot.
- The head's row index is counted, not stored: it holds only while every descriptor's rows take consecutive slots from index 0 and every slot passes the head in order, aborted rows included. The bench checks `eng_row_index` on every row, across slice resets and flushes.
- The 1,024-row check has no margin with the present masks: the worst window, at pitch 31, takes 276 rows against 276.5 at 27%.
- One drawn mutant survives: a core reset copy (`u_clock_reset.core_copy_n[7]` stuck at 1, `tsp_clock_reset.sv`). The gather and the bank write logic reset on `core_rst | slice_rst`, and the slice reset is asserted whenever `rst_core_n` is low and released later, so no port can see it; the term is redundant, and the design is not changed for the mutant.
- The scan shift simulation has no delays and no unknown values (Verilator), so it does not check hold on the shift paths. The clock report judges skew without the 5% derates.
- The flow gives the same databases at 4 and 8 threads up to the global route (run 22 against its trials); the router is pinned at 12 threads since run 22, and its result depends on the count.

## Using it

The project needs the tools of the machine image: `signoff` (the project's sign-off command; the design counts as signed off only when `make signoff` ends in SIGNOFF PASS and every project script passes), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3 with pytest. The detailed router runs with jemalloc preloaded (Debian package `libjemalloc2`; the stage stops if it is missing). `rumur` (a Debian package) is needed only for `make model`, and ImageMagick's `magick` only for `make layout-picture`.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, `make check-v1-guards` and its `-faults` target, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `make throughput-depth8` and `make throughput-depth16`, `signoff run --early` and the floorplan and scan check. CI runs it through `.ci/run`. |
| `make throughput-depth8`, `make throughput-depth16` | The bench's throughput tests at `SLICE_QUEUE_DEPTH` = 8 (25% dirty lines in three forms, and the latency limits over 60,000 and 240,000 core cycles; `dirty25_any_order` and `latency_limits` on seeds 1 to 24, the others on 1 to 12) and `latency_limits` at depth 16 on seeds 1 to 24, judged against 900 per kcycle; a miss with a row `throughput-depth8-TEST` in `signoff/pending` stands down to the row's lowest figure and fails below it. `scripts/workload_depth.py --depth D --tests NAMES` runs any bench tests at another depth. |
| `make check-v1-guards` | Compares the router's V1 guards on each ICGx8DC (`flow/detail_route.tcl`) with the boxes that `scripts/v1_guards.py` works out from the cell's LEF: every VIA12 cut on the CLK pin's M1 that stands 18 to 30 nm corner to corner from one of the cell's V1 shapes, which the router's 18 nm check passes and the deck's V1.S.2 to V1.S.4 do not. `make check-v1-guards-faults` must fail on `tests/cases/v1_guards_missing_box.tcl`. |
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
