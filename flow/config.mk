export DESIGN_NAME = tsp_top
export DESIGN_NICKNAME = tsp
export PLATFORM = asap7

export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = $(abspath constraints/tsp_func.sdc)
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(abspath flow/synth.tcl)
export SKIP_REPORT_METRICS = 1

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# own stages after synthesis
export SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_R
export VT_FLAVOURS = L R SL

# floorplan
# utilization counts cells and macros against the core less the keep-out, each flop at its scan size
export FLOORPLAN_UTILIZATION = 0.54
export FLOORPLAN_UTILIZATION_TOLERANCE = 0.015
export FLOORPLAN_ASPECT = 1.4
export FLOORPLAN_GRID = 2.16
export CORE_MARGIN = 2.16
# core width and height in um, fixed at RTL freeze (empty: derived from the netlist at FLOORPLAN_UTILIZATION)
export CORE_SIZE ?= 185.76 260.28
# north-east keep-out for the process monitor, as fractions of the core's width and height
export KEEPOUT_WIDTH_FRACTION = 0.5
export KEEPOUT_HEIGHT_FRACTION = 0.2
export KEEPOUT_LAYERS = M1 M2 M3 M4 M5
# rows beside the keep-out end this far (um) from its west edge, for the router's room at the obstruction
export KEEPOUT_HALO = 2.16
# power grid: 1 cuts the M6 straps back to the edges of the reorder columns (a trial, see flow/grid.tcl)
export GRID_CUT_M6_OVER_MACROS ?= 0

# macros
# reorder columns: the west strip and the register channel between the banks, in um (doc/plan.rst derives them),
# and the gap that parts each column once
export MACRO_WEST_STRIP ?= 32.4
export MACRO_CHANNEL ?= 17.28
export MACRO_COLUMN_GAP ?= 4.32
# space between two stacked macros of a column, a whole number of M4 tracks (flow/macros.tcl)
export MACRO_ROW_SPACE ?= 0.768
export MACRO_HALO = 2.0

# pins
export PIN_LAYERS_HORIZONTAL = M4 M6
export PIN_LAYERS_VERTICAL = M5

# scan
export SCAN_CHAINS = 16

# inputs that the constraints bound by set_max_delay alone
export ASYNCHRONOUS_INPUTS = rst_core_n rst_slice_n rst_cfg_n

# placement
export PLACE_DENSITY = 0.66
export GLOBAL_PLACE_TIMING ?= 1
export MAX_ROUTING_LAYER = M7
export MIN_ROUTING_LAYER = M2

# clock tree
export MIN_CLOCK_LAYER = M5
# the tree is SLVT throughout, so that every level is fast and the levels track each other across corners
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_SL
export CTS_MACRO_BUFFER = BUFx12f_ASAP7_75t_SL
# the longest slice_clk trunk wire from a region's gate buffer without a repeater, in um (flow/cts.tcl)
export TRUNK_REPEATER_SPAN = 100
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_SL
# A functional gate's copy drives its registers itself (flow/cts.tcl), and most of the clock pin slew at its
# registers comes from its leaf wire, which the router takes on the signal layers; copies of at most 32 registers
# keep it under sign-off's 60 ps at TT (48.9 ps at most on run 41's route).
export CLOCK_GATE_SINKS = 32
export CLOCK_GATE_SPAN = 40
export CLOCK_SLICE_REGION_SINKS = 160
export CLOCK_SLICE_REGION_SPAN = 120
# Crossing skew that flow/crossing_balance.tcl allows on the placement estimate, below the 80 ps limit. On run
# 22's tree the estimate read slice_clk registers 6.7 to 37.7 ps later than the extracted route (18.1 ps median),
# mostly on the long slice trunk wires, and core_clk registers within a few ps, so a crossing read up to 38.2 ps
# worse once routed.
export CROSSING_SKEW_TARGET = 45

# repair after the tree and after global routing
export SETUP_MARGIN = 10
# late derate on the fan-in of the functional clock gates' enables in the repairs before detailed routing
# (flow/gate_enable_margin.tcl): the constraints' 1.05 and 7% more for the estimate's shortfall on those paths
export ENABLE_SETUP_DERATE = 1.12
# hold margin of the ECO, which repairs on extracted parasitics, and of the core_clk paths at FF after the tree
export HOLD_MARGIN = 5
# hold margin of the repair after the tree at SS and of its divided-clock paths at FF, on the placement
# estimate: with 5 ps there, run 21's route missed hold by up to 20.2 ps at FF and 21.4 ps at SS, every one of
# the worst on a slice or cfg register or a scan input (core_clk paths at FF keep HOLD_MARGIN, flow/cts_repair.tcl)
export CTS_HOLD_MARGIN = 25
# setup slack at SS (ps) under which a net's driver keeps the fast corner's hold repair off the net
export HOLD_PROTECT_SLACK = 150
export HOLD_DELAY_CELLS ?= HB4xp67_ASAP7_75t_R
# repair on the global route's parasitics (flow/global_route_repair.tcl): the slew margin of its repair_design, and
# its hold margin at FF, which allows for the global route's estimate reading hold at FF about 5 ps better than the
# routed design (run 22: -12.5 at global route, -17.9 extracted)
export GR_SLEW_MARGIN = 10
# the slew margin (%) of the fast corner's repair_design on the global route: its target of 224 ps allows for the
# global route reading a wire-bound net 27% under the route's extraction at FF (run 41's net11524: 237.4 ps on the
# global route, 324.8 ps routed, against 320); on run 41's global route 26 pins read over 224 ps at FF, none over 256
export GR_FAST_SLEW_MARGIN = 30
export GR_HOLD_MARGIN = 10
# hold margin at FF of the divided-clock paths on the global route, with the fast corner alone: run 29's snoop
# data input read +0.6 ps on the global route and -6.5 ps at sign-off
export GR_FAST_HOLD_MARGIN = 15
# the buffer between each scan_out gate and its pin (flow/port_buffers.tcl)
export SCAN_OUT_BUFFER = BUFx4_ASAP7_75t_R

# routing
# capacity the global router holds back for detailed routing, by layer pair. Over the macros only M6 runs east to
# west (they block M1 to M4), so M6 and M7 keep nearly all of theirs: with 0.25 on every layer 4,531 nets took
# detours of over twice their span and setup TNS at global route was -264 ns, against 3,964 and -13 ns with these
export ROUTING_ADJUSTMENT_M2_M3 = 0.3
export ROUTING_ADJUSTMENT_M4_M5 = 0.2
export ROUTING_ADJUSTMENT_M6_M7 = 0.05
# the detailed router's passes (0 to 9), each ending early once no violation is left. In run 20 the count fell
# from 42,881 after pass 0 to 17 after pass 4 and stayed at 15 or 16 through pass 9, while single stubborn
# passes took up to 16 minutes; what is left after pass 9 stands as a routing miss for sign-off to judge
export DETAIL_ROUTE_ITERATIONS ?= 10
export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
