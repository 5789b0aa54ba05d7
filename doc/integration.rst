Integration notes
=================

Columbine-TSP is placed once in each core cluster, beside the shared cache, with its engine link facing the matrix engine on the west, its four slice channels facing the cache slices on the east and its snoop channel facing the private caches on the north. The ports, protocols and registers are specified in the interface specification.

The routed figures below come from run 35, the layout of the RTL of 573806c. It was built by ``make views NUM_CORES=8`` in an empty build folder of a clean clone of 573806c, followed by ``flow/eco_run30.sh`` at commit 5ec5016. That script applies the metal ECO of run 33, makes two edits by hand (the wire of the output net of run 33's hold cell and the clock strap and cut of run 35), and then repeats the extraction, the Vt-swap ECO and the views. Its sign-off (``signoff run signoff/tsp.toml -j 11 --record``) ended SIGNOFF PASS with 27 items, and the project's own checks pass on it. The views in ``build/views/`` are that run's and were read back as the cluster top reads them (``make views-readback``). The layout is not what ``make signoff`` builds from an empty folder, because its route was changed afterwards by the metal ECO and the two hand edits. Every routed figure of release 1.0 (run 23, RTL of b9e9c0a) was measured again on run 35, so none of run 23's is kept.

Run 35 meets every target that sign-off and the project's checks judge on the layout. The block still misses its throughput figure of 900 rows per kcycle at the latency limits of its partners, with 10% dirty lines and partner means of 106.9 ns for the probe round trip and about 218 ns for probe plus slice. The figure is stated at ``SLICE_QUEUE_DEPTH`` 8, while the block is built at depth 4. The bench gives 894 to 901 rows per kcycle at depth 8 (seeds 1 to 6, mean 896.0) and 891 to 895 at depth 16 (mean 893.3), on the RTL of 573806c. The 256 reorder slots are full on nearly every cycle there, and each is held about 38 core cycles beyond the partners' latency. Both rows stand in ``signoff/pending``, with three further throughput rows: 25% dirty lines with snoop answers in random order at depth 8 (881 to 893), and 25% dirty lines at the built depth of 4 (854 to 864, and 861 to 865 with every fourth line dirty). At depth 8 the same 25% dirty traffic in order gives 940 to 952.

Outline and pins
----------------

The block is a rectangle of 190.08 x 264.60 um (the abstract's ``SIZE``), with the core 2.16 um inside each edge. Its north-east corner is a keep-out for the cluster's process monitor, from x = 95.04 um and y = 210.60 um to the corner of the outline (the plan's keep-out of 92.88 x 51.84 um of core with the margin beyond it). The block places no cell there and routes nothing on M1 to M5 there. The abstract leaves that area open on M1 to M5 and on the threshold-voltage layers, so that the monitor can be placed in it and reached on M1 to M5 across the north or east edge. M6 to M9 stay obstructed over the keep-out, because the block's supply straps cross it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Layers
   * - west
     - engine link
     - 607
     - M4 (460), M6 (147)
   * - north
     - snoop channel
     - 426
     - M5
   * - east
     - slice channels 0 to 3, below the keep-out
     - 2,580
     - M4 (1,166), M6 (1,414)
   * - south
     - APB, ``core_clk``, ``scan_clk``, resets, divider sync and phase, test and scan
     - 123
     - M5

``core_clk`` is on the south edge at x = 91.30 um (left edge of the M5 pin), next to ``scan_clk`` (91.39 um), the three resets (90.24 to 90.43 um), ``test_mode`` (88.70 um), ``div_sync`` (96.48 um) and ``scan_en`` (96.58 um), just east of the reorder columns. ``eng_row_data`` word w leaves the west edge beside the reorder macro row that holds word w, and the descriptor pins stand above the reorder columns. Inside the block the reorder buffer's 18 macros stand in two columns of nine from y = 4.32 to 208.42 um, the tracker in the north band; none reaches the outline.

Power
-----

The grid has M1 rails and M2 followpins, straps on M5 and M6, sparse M7 straps that join M6 to M8, and an M8 and M9 mesh of 1.6 um straps at a 21.6 um pitch. The supply pins are the nine M9 VDD straps at x = 8.88 + 21.6 k um and the nine M9 VSS straps at x = 5.68 + 21.6 k um (k = 0 to 8, left edges), each running from y = 2.15 um to 262.45 um. The cluster grid connects to the block on these straps only. M1 to M5 stop at the keep-out, and M6 and above cross it.

The static IR-drop limit of 3% per rail is the block's share of the chip's budget, measured from the block's own M9 pins. Drops add across the levels of the hierarchy, so the cluster and chip grids must keep their drop to those pins within the rest of the budget. The block's figure rests on 3 mW for each reorder SRAM and 2 mW for the tracker SRAM, from their typical-only views, and is therefore an estimate. Run 35 gives a static drop of 2.06% on VDD (14.4 mV, at a reorder macro) and 1.94% on VSS (13.6 mV, at the tracker macro), with ideal supplies at the nine M9 pin straps of each rail. Power from the workload's switching activity (bench test ``workload``, seed 1, TT) is 155.5 mW in run 35. It is an estimate as well, since the macros' share rests on their typical-only views.

Clocks
------

The block has one functional clock pin, ``core_clk`` (1.125 GHz, 888.9 ps), from the cluster tree. It divides the clock by two (slice_clk) and by four (cfg_clk) with clock gates at the root of its own tree, so every divided rising edge is a core rising edge and each divided clock is high for one core high phase. ``scan_clk`` (10 ns) is used in shift mode only.

The cache slices, the snoop partner and the APB master run from the same PLL, and the cache's tree must deliver their channel clocks at the block's slice_clk arrival. The specification's targets are 350 ps to core_clk registers and 420 ps to divided registers, and 80 ps of skew within each domain and between core_clk and slice_clk on every crossing. A cache edge that differs from the block's mean slice_clk arrival shortens one side of each slice and snoop budget by the difference.

.. list-table:: Insertion delay from the ``core_clk`` pin, run 35, extracted parasitics, no derate (ps)
   :header-rows: 1

   * - Clock
     - Registers
     - SS mean / max
     - TT mean / max
     - FF mean / max
   * - core_clk
     - 25,902
     - 312.0 / 338.3
     - 247.9 / 272.7
     - 214.5 / 241.2
   * - slice_clk
     - 3,029
     - 309.5 / 336.4
     - 241.8 / 261.7
     - 206.3 / 223.3
   * - cfg_clk
     - 71
     - 318.9 / 322.3
     - 242.5 / 245.9
     - 201.0 / 204.5

Every domain meets its insertion target at every corner, core_clk with 11.7 ps to spare at SS. Skew within core_clk is 71.8, 55.9 and 47.9 ps at SS, TT and FF, within slice_clk 65.8, 51.3 and 44.1 ps and within cfg_clk 5.5 ps at most, against 80 ps. On the crossings between core_clk and slice_clk the skew is capture minus launch latency on the worst setup and hold path to each crossing endpoint (``make clock-report``, which ``make signoff`` runs on the final database with the views' SPEF; ``make crossing-skew`` writes the same lists on their own).

.. list-table:: Crossing skew, run 35 (limit 80 ps)
   :header-rows: 1

   * - Direction
     - Endpoints
     - SS worst
     - TT worst
     - FF worst
     - Endpoints over 80 ps
   * - core_clk to slice_clk
     - 1,502
     - -50.2 ps
     - -40.6 ps
     - -35.3 ps
     - 0
   * - slice_clk to core_clk
     - 10,696
     - 40.8 ps
     - 39.9 ps
     - 41.1 ps
     - 0

Both worst crossings at SS are on hold at the slice request channels: ``g_channel[3].u_queue.count[0]`` to the request port register ``g_channel[3].u_port.valid`` (-50.2 ps), and ``g_channel[0].loaded`` to ``g_channel[2].u_queue.entry[3][306]`` (40.8 ps). The per-corner lists are ``build/figures/final/CORNER_crossings.txt``.

Divider phase
~~~~~~~~~~~~~

``div_sync`` sets the phase of both divided clocks while the slice and cfg domains are both in reset. If it is sampled high at core edge E0 while it is honoured, slice_clk rises at E0+2 and every second core edge after it, and cfg_clk at E0+4 and every fourth. No reset changes the phase. A pulse while only one divided domain is in reset, or outside reset, is ignored and sets ``ERR_STATUS.DIV_SYNC``.

``div_slice_phase`` and ``div_cfg_phase`` are core_clk register outputs, high in every core cycle that begins with a rising edge of slice_clk or cfg_clk. The cluster finds the divided edges with core_clk registers of its own. A core edge is a rising edge of slice_clk when one register on ``div_slice_phase`` (``phase_q``) holds 1, and of cfg_clk when the third register of a chain of three on ``div_cfg_phase`` holds 1. That register is the enable of the cluster's registers that talk to a port of its clock. A single register on ``div_cfg_phase`` would mark the core edge two cycles after each cfg edge, which is not a cfg edge.

Power-up sequence
~~~~~~~~~~~~~~~~~

1. Start ``core_clk`` with ``rst_core_n``, ``rst_slice_n`` and ``rst_cfg_n`` low.
2. Pulse ``div_sync`` high for at least one core cycle while ``rst_core_n`` is still low.
3. Release the three resets. ``eng_desc_ready`` rises from the core edge at which the last of the three domains leaves reset.

Resets
------

Each domain has its own reset pin. ``rst_core_n`` asserts asynchronously in every domain and is released through three flops of core_clk and of slice_clk (the synchronizer and a copy for each region of the die) and two of cfg_clk. ``rst_slice_n`` and ``rst_cfg_n`` are sampled by flops of their own clock, for assertion as well as release (three for the slice domain, two for the cfg domain), so they take effect at a divided edge. Inside the block each pin reaches its synchronizers within one core period (888.9 ps).

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum low time
     - What the block does
     - What the partners must do
   * - ``rst_core_n``
     - not limited
     - Resets everything except the divider phase. The synchronizers assert at once, and every ready and valid output goes low as soon as ``rst_core_n`` falls, without waiting for a clock edge.
     - The slice and snoop partners are reset with the block and drop every transfer in flight, including answers and response beats still owed. The engine drops its expectation of rows for descriptors accepted before the reset. A transfer at an edge that comes less than the delay from the fall of ``rst_core_n`` to the block's ready and valid outputs going low is void on both sides.
   * - ``rst_slice_n``
     - two slice_clk cycles (3.6 ns)
     - Resets the slice and snoop interfaces, flushes the core logic behind them and delivers every row of an accepted descriptor, as an aborted row where its data was lost.
     - The slice and snoop partners are reset with it and drop every transfer in flight.
   * - ``rst_cfg_n``
     - two cfg_clk cycles (7.1 ns)
     - Returns the APB registers, limits and error status to their reset values while traffic goes on. No descriptor is accepted while it lasts.
     - No action. ``apb_pready`` stays low while the domain is in reset, and the limits and ``CTRL`` must be written again if they had been changed.

A shorter pulse on ``rst_slice_n`` or ``rst_cfg_n`` can fall between two edges of its clock and be missed.

The snoop partner must also follow the ordering rule of the interface specification (section Snoop channel): once it has produced a dirty answer for a line, it offers no answer for that line produced later until beat 1 of the dirty answer has been accepted. Each slice must write a write-back line only when it accepts beat 1, and must order any other fill of that line behind the write-back. The cache must place each line in the slice that the block's channel hash gives (interface specification, section Channel hash).

Port timing
-----------

The block's constraints give each interface a budget outside the block, counted from the mean arrival of the interface's clock at the block's own registers (a register clock pin nearest that mean is the reference pin). In run 35 that arrival at SS is about 312.0 ps for core_clk, 309.5 ps for slice_clk and 318.9 ps for cfg_clk (the registers' mean arrival from the clock report) after the edge at the ``core_clk`` pin. In mode shift every budget counts in the same way from the mean arrival of scan_clk, which in run 35 is about 0.33 ns (sign-off gives 328.1 ps) after the edge at the ``scan_clk`` pin at SS, so a tester timed at the pins must add that arrival to the input window. Minimum input and output delays are 0 unless given.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Mode func
     - Mode shift
   * - engine link
     - ``eng_*``
     - core_clk, 350 ps input and output delay
     - scan_clk, inputs 1 ns to 3 ns after its mean arrival, 3 ns output delay
   * - divider
     - ``div_sync``, ``div_slice_phase``, ``div_cfg_phase``
     - core_clk, 350 ps
     - scan_clk, inputs 1 ns to 3 ns after its mean arrival, 3 ns output delay
   * - slice channels
     - ``slc0_*`` to ``slc3_*``
     - slice_clk, input valid 800 ps after the edge and held 120 ps, 850 ps output delay
     - scan_clk, inputs 1 ns to 3 ns after its mean arrival, 3 ns output delay
   * - snoop channel
     - ``snp_*``
     - slice_clk, 900 ps input and output delay
     - scan_clk, inputs 1 ns to 3 ns after its mean arrival, 3 ns output delay
   * - APB
     - ``apb_*``
     - cfg_clk, 1.6 ns input and output delay
     - scan_clk, inputs 1 ns to 3 ns after its mean arrival, 3 ns output delay
   * - scan
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - core_clk, 350 ps (held)
     - scan_clk, inputs 1 ns to 3 ns after its mean arrival, 3 ns output delay
   * - resets
     - ``rst_core_n``, ``rst_slice_n``, ``rst_cfg_n``
     - at most 888.9 ps from the pin to the synchronizers, no hold
     - as in mode func

``test_mode`` and ``scan_en`` are static (0 in mode func, 1 in mode shift).

Timing models
~~~~~~~~~~~~~

The Liberty models time every port on ``core_clk``, the only clock pin. The block's own clock tree delay is in each arc, with ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``core_clk``, so the cluster top must time the block with a propagated clock. A divided-clock port's arcs are those of its register's core edge, and the cluster top puts them on the divided edges with a multicycle on every path to or from the port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Launched and sampled at
     - Multicycle on core_clk (setup, hold, ``-end``)
   * - ``eng_*``, ``div_*``
     - every core edge
     - none
   * - ``slc*``, ``snp_*``
     - the core edges at which slice_clk rises (one register on ``div_slice_phase`` high)
     - 2, 1
   * - ``apb_*``
     - the core edges at which cfg_clk rises (the third register of a chain of three on ``div_cfg_phase`` high)
     - 4, 3

The models carry only the late clock-to-output delay, and OpenSTA uses it for hold as well. Read back under a stub cluster top (``make views-readback``, run 35), the abstract and each model have the same 3,738 pins. On one port of each interface, input setup and hold agree exactly with flat timing at SS and FF, and output setup agrees within 1.6 ps. Hold behind an output is optimistic with the models. The stub counts each budget from the ideal ``core_clk`` edge, so only the difference between model and flat slack matters below.

.. list-table:: Output hold slack, model against flat timing, run 35 (ps)
   :header-rows: 1

   * - Port
     - SS model
     - SS flat
     - FF model
     - FF flat
   * - ``eng_row_valid``
     - 607.6
     - 490.2
     - 364.0
     - 302.6
   * - ``slc0_req_valid``
     - 620.4
     - 479.2
     - 357.5
     - 282.1
   * - ``snp_ack_ready``
     - 614.4
     - 497.5
     - 369.5
     - 303.7
   * - ``apb_pready``
     - 621.5
     - 472.3
     - 352.8
     - 276.3

The models overstate output hold slack by 117 to 149 ps at SS and by 61 to 77 ps at FF, so hold on paths from block outputs must be timed flat, with the netlist, the SPEF and the constraints. The models carry no OCV derate, and the SRAM delays in them come from typical-only views. In run 35's models the reset pins have setup arcs only, and ``scan_clk``, ``scan_en``, ``test_mode``, the 16 ``scan_out`` pins (held low in mode func) and the 22 unused ``apb_pwdata`` bits have none.

Scan
----

Sixteen chains run from ``scan_in[n]`` to ``scan_out[n]``, each within one clock domain. ``scan_out`` is held low in mode func by a gate on ``test_mode``, and a BUFx4 drives each ``scan_out`` pin. The chains' lengths are those of run 35's routed netlist, which the scan shift simulation flushed through every chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops in each
   * - 0
     - cfg
     - 69
   * - 1, 2
     - slice
     - 1,507
   * - 3 to 15
     - core
     - 1,990

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - core_clk, slice_clk, cfg_clk
   * - shift
     - 1
     - 1
     - scan_clk on every flop

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the final database. In run 35 ``flow/eco_run30.sh`` wrote them again from the database of its edits.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners and modes
     - Notes
   * - Layout
     - ``tsp_top.gds``
     - none
     - The SRAMs are empty cells, as the kit has no layout for them.
   * - Abstract
     - ``tsp_top.lef``
     - none
     - The outline is obstructed on M1 to M9, except the keep-out on M1 to M5 and the threshold-voltage layers.
   * - Timing models
     - ``tsp_top_slow.lib``, ``tsp_top_typical.lib``, ``tsp_top_fast.lib``
     - SS, TT and FF in mode func
     - Every functional port tied to ``core_clk``, from the model constraints ``flow/views_model.sdc``, each corner alone in its session.
   * - Parasitics
     - ``tsp_top_slow.spef``, ``tsp_top_typical.spef``, ``tsp_top_fast.spef``
     - SS, TT, FF
     - ASAP7 has one set of extraction rules, so the three files are the same.
   * - Netlist
     - ``tsp_top.v``
     - none
     - Without supply pins, taps or fill.
   * - Constraints
     - ``tsp_top_func.sdc``, ``tsp_top_shift.sdc``
     - func, shift
     - Written out in full, with every port budget resolved to its reference pin at the SS mean arrival and without ``set_driving_cell``, since the cluster top drives every input with its own cells. They keep the loads, the 5% OCV derates and the 10% SRAM derates. At TT and FF the reference pins are those chosen at SS, not the registers nearest each corner's own mean.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Result
   * - Insertion delay and skew per domain, SS, TT and FF, extracted parasitics (``make clock-report``)
     - run 35
     - met in every domain at every corner (figures above). ``make clock-report-faults`` fails as it must.
   * - Crossing skew, both directions, SS, TT and FF (``make clock-report``; ``make crossing-skew`` lists the same on its own)
     - run 35
     - met at every corner, 50.2 ps at most (figures above)
   * - Divider phase after ``div_sync`` in reset, through a slice reset and a cfg reset with ignored pulses, and after a new ``div_sync`` with both divided domains in reset (``make divider-sync``)
     - run 35
     - passes on the RTL and on the routed netlist. ``make divider-sync-faults`` fails on each of its bad inputs.
   * - Scan shift through every chain on the routed netlist
     - run 35
     - passes on the 16 chains, and the netlist with swapped inputs fails
   * - Abstract and timing models read by a stub cluster top and compared with flat timing on one port of each interface at SS and FF (``make views-readback``)
     - run 35
     - pins agree (3,738), timing as stated under Timing models
   * - Written constraints against their sources, flat at SS and FF
     - run 35
     - the same worst and total slack in both modes at SS, and in mode shift at FF. In mode func at FF the written file gives worst setup 177.6 against 175.8 ps and worst hold 2.7 against 1.9 ps, because its reference pins are those chosen at SS. It therefore reads hold at FF 0.8 ps more optimistically than the source.
   * - Setup and hold in modes func and shift at SS, TT and FF (``signoff run``)
     - run 35
     - met in both modes at every corner: worst setup +10.1 ps at SS, worst hold +3.2 ps at FF
   * - Static IR drop and power (``signoff run``)
     - run 35
     - 2.06% on VDD and 1.94% on VSS, 155.5 mW
   * - Timing models at TT against flat timing
     - not run
     - no figure

Figures that rest on the SRAM views (clock-to-output, setup and power of the macros) are estimates, because the kit has typical-only views of the macros.
