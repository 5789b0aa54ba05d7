FLOW_DIR ?= build/flow
NUM_CORES ?= 4

include flow/config.mk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export FLOW_DIR
export REPORTS_DIR = $(FLOW_DIR)/reports
export SYNTH_NETLIST = $(FLOW_DIR)/synth.v
export NUM_CORES
export QT_QPA_PLATFORM = offscreen

ORFS_WORK = $(abspath $(FLOW_DIR))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
# the platform overwrites DONT_USE_CELLS, so the list goes on make's command line
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)'
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
# The detailed router and the ECO's routing run at a pinned thread count, since the router's result depends on it,
# and with jemalloc (Debian package libjemalloc2) in place of the C library's allocator. The router builds every
# worker of a batch before routing it, so its memory follows the batch more than the threads: run 21's route at 8
# threads peaked at 45.3 GB of this machine's 47, and its ECO route was killed at 49 GB (8 threads) and 47 GB (4).
# With jemalloc the first pass of the same route at 8 threads rose to 22.7 and 30.5 GB in its batches and fell to
# 9 to 15 GB between them, where the C library's allocator held 30 to 39 GB (runs/22).
ROUTE_CORES = 12
JEMALLOC = /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
OPENROAD_ROUTE = env LD_PRELOAD=$(JEMALLOC) openroad -no_init -no_splash -exit -threads $(ROUTE_CORES)
# In run 22 the router's session stopped with a segmentation fault in its destructor at exit (in jemalloc's
# operator delete), after the database had been written, and make deleted the database: a nonzero exit status is
# therefore accepted once the script has marked route.odb written after write_db, and no sooner.
ROUTE_ALLOCATOR = test -f $(JEMALLOC) || { echo "$(JEMALLOC) is missing: apt-get install libjemalloc2"; exit 1; }
STAGE = mkdir -p $(FLOW_DIR)/logs $(REPORTS_DIR) && $(OPENROAD) -log $(FLOW_DIR)/logs/$(1).log flow/$(1).tcl
# the long stages run a copy of their script: OpenROAD reads a script as it runs it, so an edit to the checkout
# during a run changes what the rest of the run does (run 10 lost four and a half hours of detailed routing so)
RUN_COPY = mkdir -p $(FLOW_DIR)/logs && cp flow/$(1).tcl $(FLOW_DIR)/logs/$(2).run.tcl

CONSTRAINTS = flow/tsp_flow.sdc constraints/tsp_func.sdc constraints/tsp_shift.sdc constraints/tsp_environment.sdc constraints/tsp_resets.sdc

.DELETE_ON_ERROR:

.PHONY: synth floorplan place cts route eco ci-flow ci-checks early check-floorplan check-floorplan-faults clean-flow

synth: $(FLOW_DIR)/synth.v

$(FLOW_DIR)/synth.v: $(VERILOG_FILES) flow/config.mk flow/synth.tcl
	mkdir -p $(REPORTS_DIR)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt $(REPORTS_DIR)/synth_stat.txt
	awk '/_ASAP7_75t_(L|R|SL)$$/ { cells += $$1 } /_ASAP7_75t_SL$$/ { slvt += $$1 } \
	  END { printf "cells %d, SLVT %d (%.1f%%)\n", cells, slvt, 100 * slvt / cells }' \
	  $(REPORTS_DIR)/synth_stat.txt > $(REPORTS_DIR)/synth_cells.txt

floorplan: $(FLOW_DIR)/grid.odb

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.v flow/floorplan.tcl flow/config.mk
	$(call STAGE,floorplan)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/floorplan.odb flow/scan_insert.tcl flow/netlist_cleanup.tcl
	$(call STAGE,scan_insert)

$(FLOW_DIR)/macros.odb: $(FLOW_DIR)/scan.odb flow/macros.tcl
	$(call STAGE,macros)

$(FLOW_DIR)/pins.odb: $(FLOW_DIR)/macros.odb flow/pins.tcl
	$(call STAGE,pins)

# each supply is checked in a session of its own, since building its network takes minutes
$(FLOW_DIR)/grid.odb: $(FLOW_DIR)/pins.odb flow/grid.tcl flow/grid_check.tcl
	$(call STAGE,grid)
	SUPPLY_NET=VDD $(OPENROAD) -log $(FLOW_DIR)/logs/grid_check_vdd.log flow/grid_check.tcl & vdd=$$!; \
	  SUPPLY_NET=VSS $(OPENROAD) -log $(FLOW_DIR)/logs/grid_check_vss.log flow/grid_check.tcl & vss=$$!; \
	  wait $$vdd && wait $$vss

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/grid.odb flow/global_place.tcl flow/libraries.tcl $(CONSTRAINTS)
	$(call STAGE,global_place)

$(FLOW_DIR)/stitched.odb: $(FLOW_DIR)/global_place.odb flow/scan_stitch.tcl flow/netlist_cleanup.tcl
	$(call STAGE,scan_stitch)

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/stitched.odb flow/place.tcl flow/libraries.tcl $(CONSTRAINTS)
	$(call STAGE,place)

place: $(FLOW_DIR)/placed.odb

# the tree is balanced with both corners loaded; every repair after it reads one corner
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/placed.odb flow/cts.tcl flow/clock_gates.tcl flow/clock_trace.tcl flow/scan_order.tcl flow/netlist_cleanup.tcl flow/corners.tcl \
  $(CONSTRAINTS)
	mkdir -p $(FLOW_DIR)/logs $(REPORTS_DIR)
	$(call RUN_COPY,cts,cts)
	LIBRARY_CORNERS="slow fast" $(OPENROAD) -log $(FLOW_DIR)/logs/cts.log $(FLOW_DIR)/logs/cts.run.tcl

# slice_clk registers that the tree clocks too early for their core_clk partners get delay cells
$(FLOW_DIR)/cts_balanced.odb: $(FLOW_DIR)/cts.odb flow/crossing_balance.tcl flow/corners.tcl $(CONSTRAINTS)
	$(call RUN_COPY,crossing_balance,crossing_balance)
	LIBRARY_CORNERS=slow $(OPENROAD) -log $(FLOW_DIR)/logs/crossing_balance.log $(FLOW_DIR)/logs/crossing_balance.run.tcl

$(FLOW_DIR)/cts_setup.odb: $(FLOW_DIR)/cts_balanced.odb flow/cts_repair.tcl flow/gate_enable_margin.tcl flow/port_buffers.tcl flow/corners.tcl $(CONSTRAINTS)
	$(call RUN_COPY,cts_repair,cts_setup)
	LIBRARY_CORNERS=slow REPAIR_CHECK=setup REPAIR_INPUT=$< REPAIR_OUTPUT=$@ \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/cts_setup.log $(FLOW_DIR)/logs/cts_setup.run.tcl

# hold at FF on the core_clk paths with setup at SS in view, then at FF alone on the rest (flow/cts_repair.tcl)
$(FLOW_DIR)/cts_hold_core.odb: $(FLOW_DIR)/cts_setup.odb flow/cts_repair.tcl flow/gate_enable_margin.tcl flow/corners.tcl $(CONSTRAINTS)
	$(call RUN_COPY,cts_repair,cts_hold_core)
	LIBRARY_CORNERS="slow fast" REPAIR_CHECK=hold_core REPAIR_INPUT=$< REPAIR_OUTPUT=$@ \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/cts_hold_core.log $(FLOW_DIR)/logs/cts_hold_core.run.tcl

$(FLOW_DIR)/cts_repair.odb: $(FLOW_DIR)/cts_hold_core.odb flow/cts_repair.tcl flow/gate_enable_margin.tcl flow/corners.tcl $(CONSTRAINTS)
	$(call RUN_COPY,cts_repair,cts_hold)
	LIBRARY_CORNERS=fast REPAIR_CHECK=hold REPAIR_INPUT=$< REPAIR_OUTPUT=$@ \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/cts_hold.log $(FLOW_DIR)/logs/cts_hold.run.tcl

cts: $(FLOW_DIR)/cts_repair.odb

# the SRAM clock trace must stop the tree stage on a macro below a functional clock gate
clock-trace-faults: $(FLOW_DIR)/cts.odb flow/clock_trace.tcl
	! FAULT_INPUT=$< $(OPENROAD) tests/cases/clock_trace_fault.tcl > $(REPORTS_DIR)/clock_trace_faults.txt 2>&1
	grep "SRAM clock pins not on" $(REPORTS_DIR)/clock_trace_faults.txt
	grep -q "SRAM clock pins not on an ungated core_clk leaf: 1," $(REPORTS_DIR)/clock_trace_faults.txt

.PHONY: clock-trace-faults

$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/cts_repair.odb flow/global_route.tcl flow/corners.tcl $(CONSTRAINTS)
	$(call RUN_COPY,global_route,global_route)
	LIBRARY_CORNERS=slow $(OPENROAD) -log $(FLOW_DIR)/logs/global_route.log $(FLOW_DIR)/logs/global_route.run.tcl

# repair on the global route's parasitics: setup at SS, hold at FF with SS in view, slew at FF, setup at SS by sizing, each
# with an incremental global route (flow/global_route_repair.tcl)
$(FLOW_DIR)/global_route_setup.odb: $(FLOW_DIR)/global_route.odb flow/global_route_repair.tcl flow/gate_enable_margin.tcl flow/corners.tcl $(CONSTRAINTS)
	$(call RUN_COPY,global_route_repair,global_route_setup)
	LIBRARY_CORNERS=slow GR_REPAIR_CHECK=setup REPAIR_INPUT=$< REPAIR_OUTPUT=$@ \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/global_route_setup.log $(FLOW_DIR)/logs/global_route_setup.run.tcl

$(FLOW_DIR)/global_route_hold.odb: $(FLOW_DIR)/global_route_setup.odb flow/global_route_repair.tcl flow/gate_enable_margin.tcl flow/corners.tcl $(CONSTRAINTS)
	$(call RUN_COPY,global_route_repair,global_route_hold)
	LIBRARY_CORNERS="slow fast" GR_REPAIR_CHECK=hold_core REPAIR_INPUT=$< REPAIR_OUTPUT=$@ \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/global_route_hold.log $(FLOW_DIR)/logs/global_route_hold.run.tcl

$(FLOW_DIR)/global_route_slew.odb: $(FLOW_DIR)/global_route_hold.odb flow/global_route_repair.tcl flow/gate_enable_margin.tcl flow/corners.tcl $(CONSTRAINTS)
	$(call RUN_COPY,global_route_repair,global_route_slew)
	LIBRARY_CORNERS=fast GR_REPAIR_CHECK=slew_fast REPAIR_INPUT=$< REPAIR_OUTPUT=$@ \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/global_route_slew.log $(FLOW_DIR)/logs/global_route_slew.run.tcl

$(FLOW_DIR)/global_route_repair.odb: $(FLOW_DIR)/global_route_slew.odb flow/global_route_repair.tcl flow/gate_enable_margin.tcl flow/corners.tcl $(CONSTRAINTS)
	$(call RUN_COPY,global_route_repair,global_route_setup_final)
	LIBRARY_CORNERS=slow GR_REPAIR_CHECK=setup_final REPAIR_INPUT=$< REPAIR_OUTPUT=$@ \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/global_route_setup_final.log $(FLOW_DIR)/logs/global_route_setup_final.run.tcl
	grep -h "^global route repair" $(FLOW_DIR)/logs/global_route_setup.log $(FLOW_DIR)/logs/global_route_hold.log \
	  $(FLOW_DIR)/logs/global_route_slew.log $(FLOW_DIR)/logs/global_route_setup_final.log > $(REPORTS_DIR)/global_route_repair.txt
	cat $(REPORTS_DIR)/global_route_repair.txt

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/global_route_repair.odb flow/detail_route.tcl flow/corners.tcl
	$(call RUN_COPY,detail_route,detail_route)
	$(ROUTE_ALLOCATOR)
	rm -f $(FLOW_DIR)/route.written
	LIBRARY_CORNERS=slow $(OPENROAD_ROUTE) -log $(FLOW_DIR)/logs/detail_route.log $(FLOW_DIR)/logs/detail_route.run.tcl || \
	  { status=$$?; test -s $(FLOW_DIR)/route.written || exit $$status; \
	    echo "the router exited with status $$status after route.odb was written"; }

route: $(FLOW_DIR)/route.odb

# the scripted ECO on the routed database: slew, capacitance and setup at the slow corner, clock pin slew at the
# typical corner, hold at the fast corner, each in a session of its own, then one route
ECO_DEPS = flow/eco.tcl flow/port_buffers.tcl flow/corners.tcl $(CONSTRAINTS)
# clock pin slew that the clock step sizes each leaf driver to, at TT, against sign-off's 60 ps: 10% for the
# difference between this extraction and sign-off's
export ECO_CLOCK_SLEW = 54
# the ECO's detailed route stops after pass 4: in run 21's first route, passes 5 to 9 took 20 minutes and removed
# nothing (the 14 markers left stand where two reorder macros abut)
export ECO_ROUTE_ITERATIONS = 5

$(FLOW_DIR)/eco_clock.odb: $(FLOW_DIR)/eco_setup.odb $(ECO_DEPS)
	$(call RUN_COPY,eco,eco_clock)
	LIBRARY_CORNERS=typical ECO_STEP=clock ECO_INPUT=$< ECO_OUTPUT=$@ \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/eco_clock.log $(FLOW_DIR)/logs/eco_clock.run.tcl

$(FLOW_DIR)/eco_setup.odb: $(FLOW_DIR)/route.odb $(ECO_DEPS)
	$(call RUN_COPY,eco,eco_setup)
	LIBRARY_CORNERS=slow ECO_STEP=setup ECO_INPUT=$< ECO_OUTPUT=$@ \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/eco_setup.log $(FLOW_DIR)/logs/eco_setup.run.tcl

$(FLOW_DIR)/eco_hold.odb: $(FLOW_DIR)/eco_clock.odb $(ECO_DEPS)
	$(call RUN_COPY,eco,eco_hold)
	LIBRARY_CORNERS=fast ECO_STEP=hold ECO_INPUT=$< ECO_OUTPUT=$@ \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/eco_hold.log $(FLOW_DIR)/logs/eco_hold.run.tcl

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco_hold.odb $(ECO_DEPS)
	$(call RUN_COPY,eco,eco_route)
	$(ROUTE_ALLOCATOR)
	rm -f $@.written
	LIBRARY_CORNERS=slow ECO_STEP=route ECO_INPUT=$< ECO_OUTPUT=$@ \
	  $(OPENROAD_ROUTE) -log $(FLOW_DIR)/logs/eco_route.log $(FLOW_DIR)/logs/eco_route.run.tcl || \
	  { status=$$?; test -s $@.written || exit $$status; \
	    echo "the router exited with status $$status after $@ was written"; }
	grep -h "^eco " $(FLOW_DIR)/logs/eco_setup.log $(FLOW_DIR)/logs/eco_clock.log $(FLOW_DIR)/logs/eco_hold.log $(FLOW_DIR)/logs/eco_route.log \
	  > $(REPORTS_DIR)/eco.txt
	cat $(REPORTS_DIR)/eco.txt

eco: $(FLOW_DIR)/eco.odb

# The metal-neutral ECO on the routed database (flow/eco_vt.tcl): threshold-voltage swaps on the last setup paths
# and data slew drivers at SS, swaps that cost hold taken back at FF and then TT, and the figures at SS; no cell
# moves and no wire changes, so the route stands. make signoff builds the final database from it (flow/views.mk).
ECO_VT_DEPS = flow/eco_vt.tcl flow/corners.tcl $(CONSTRAINTS) $(FLOW_DIR)/$(ECO_VT_SOURCE).spef
# setup slack that every path is swapped to at SS, and hold slack that no swapped cell may take a path under at FF
# and TT, on this extraction: a margin for the difference from sign-off's parasitics
export ECO_VT_SETUP_MARGIN = 10
export ECO_VT_HOLD_MARGIN = 3
# data slew that a driver is swapped for, at SS, against sign-off's 320 ps
export ECO_VT_SLEW = 300
export ECO_VT_ROUNDS = 6

# a routed database's parasitics, from a session that writes no database (flow/extract.tcl says why)
$(FLOW_DIR)/route.spef $(FLOW_DIR)/eco_metal.spef: $(FLOW_DIR)/%.spef: $(FLOW_DIR)/%.odb flow/extract.tcl
	mkdir -p $(FLOW_DIR)/logs
	EXTRACT_INPUT=$< EXTRACT_OUTPUT=$@ $(OPENROAD) -log $(FLOW_DIR)/logs/extract_$*.log flow/extract.tcl

# The metal ECO on the route (flow/eco_metal.tcl), ahead of the Vt swaps: a second driver for each data net with a
# pin over ECO_METAL_SLEW at FF, and the nets of the router's last violations routed again. Its detailed route
# starts from the routed wires but goes over the whole die in its first pass.
export ECO_METAL_SLEW = 300
# hold slack at FF under which an endpoint pin gets a hold cell ahead of it (empty: none), and that cell
export ECO_METAL_HOLD_MARGIN ?=
export ECO_METAL_HOLD_CELL ?= $(HOLD_DELAY_CELLS)
# more nets to unwire (DRT-1231 in an earlier try, or a sign-off deck's marker), and guards for the router's run
export ECO_EXTRA_NETS ?=
export ECO_GUARD_BOXES ?=
# 1: every net unwired, and the router starts again from the guides
export ECO_METAL_UNWIRE_ALL ?=
$(FLOW_DIR)/eco_metal.odb: $(FLOW_DIR)/route.odb $(FLOW_DIR)/route.spef flow/eco_metal.tcl flow/corners.tcl $(CONSTRAINTS)
	$(call RUN_COPY,eco_metal,eco_metal)
	$(ROUTE_ALLOCATOR)
	rm -f $@.written
	LIBRARY_CORNERS=fast ECO_INPUT=$< ECO_SPEF=$(FLOW_DIR)/route.spef ECO_OUTPUT=$@ \
	  ECO_DRC_REPORT=$(REPORTS_DIR)/detail_route_drc.rpt \
	  $(OPENROAD_ROUTE) -log $(FLOW_DIR)/logs/eco_metal.log $(FLOW_DIR)/logs/eco_metal.run.tcl || \
	  { status=$$?; test -s $@.written || exit $$status; \
	    echo "the router exited with status $$status after $@ was written"; }
	grep -h "^eco_metal" $(FLOW_DIR)/logs/eco_metal.log > $(REPORTS_DIR)/eco_metal.txt
	cat $(REPORTS_DIR)/eco_metal.txt

eco-metal: $(FLOW_DIR)/eco_metal.odb
.PHONY: eco-metal

# the database that the Vt swaps start from: route, or eco_metal (the metal ECO, whose trial has not ended)
ECO_VT_SOURCE ?= route
$(FLOW_DIR)/eco_vt_setup.odb: $(FLOW_DIR)/$(ECO_VT_SOURCE).odb $(ECO_VT_DEPS)
	$(call RUN_COPY,eco_vt,eco_vt_setup)
	mkdir -p $(REPORTS_DIR)
	LIBRARY_CORNERS=slow ECO_STEP=setup ECO_INPUT=$< ECO_SPEF=$(FLOW_DIR)/$(ECO_VT_SOURCE).spef ECO_OUTPUT=$@ \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/eco_vt_setup.log $(FLOW_DIR)/logs/eco_vt_setup.run.tcl

$(FLOW_DIR)/eco_vt_hold_fast.odb: $(FLOW_DIR)/eco_vt_setup.odb $(ECO_VT_DEPS)
	$(call RUN_COPY,eco_vt,eco_vt_hold_fast)
	LIBRARY_CORNERS=fast ECO_STEP=hold_fast ECO_INPUT=$< ECO_SPEF=$(FLOW_DIR)/$(ECO_VT_SOURCE).spef ECO_OUTPUT=$@ \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/eco_vt_hold_fast.log $(FLOW_DIR)/logs/eco_vt_hold_fast.run.tcl

$(FLOW_DIR)/eco_vt_hold_typical.odb: $(FLOW_DIR)/eco_vt_hold_fast.odb $(ECO_VT_DEPS)
	$(call RUN_COPY,eco_vt,eco_vt_hold_typical)
	LIBRARY_CORNERS=typical ECO_STEP=hold_typical ECO_INPUT=$< ECO_SPEF=$(FLOW_DIR)/$(ECO_VT_SOURCE).spef ECO_OUTPUT=$@ \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/eco_vt_hold_typical.log $(FLOW_DIR)/logs/eco_vt_hold_typical.run.tcl

$(FLOW_DIR)/eco_vt.odb: $(FLOW_DIR)/eco_vt_hold_typical.odb $(ECO_VT_DEPS)
	$(call RUN_COPY,eco_vt,eco_vt_check)
	LIBRARY_CORNERS=slow ECO_STEP=check ECO_INPUT=$< ECO_SPEF=$(FLOW_DIR)/$(ECO_VT_SOURCE).spef ECO_OUTPUT=$@ \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/eco_vt_check.log $(FLOW_DIR)/logs/eco_vt_check.run.tcl
	grep -h "^eco_vt " $(foreach step,setup hold_fast hold_typical check,$(FLOW_DIR)/logs/eco_vt_$(step).log) \
	  > $(REPORTS_DIR)/eco_vt.txt
	cat $(REPORTS_DIR)/eco_vt.txt

eco-vt: $(FLOW_DIR)/eco_vt.odb
.PHONY: eco-vt

# CI places for wire length alone in a folder of its own, through stitching, and holds that database to its
# checks; early, check-floorplan and check-floorplan-faults judge it unless CHECK_DIR names another
CI_DIR = $(FLOW_DIR)/ci
CHECK_DIR ?= $(CI_DIR)

ci-flow:
	$(MAKE) --no-print-directory -f flow/flow.mk FLOW_DIR=$(CI_DIR) GLOBAL_PLACE_TIMING=0 ci-checks

ci-checks: $(FLOW_DIR)/stitched.odb
	CHECK_SDC=constraints/tsp_func.sdc CHECK_ENDPOINTS=1 $(OPENROAD) -log $(FLOW_DIR)/logs/ci_check_func.log flow/ci_check.tcl
	CHECK_SDC=constraints/tsp_shift.sdc CHECK_ENDPOINTS=0 $(OPENROAD) -log $(FLOW_DIR)/logs/ci_check_shift.log flow/ci_check.tcl

early:
	signoff run signoff/tsp.toml --early $(CHECK_DIR)/stitched.odb --out $(CHECK_DIR)/early -j $(NUM_CORES)

check-floorplan:
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py --start $(CHECK_DIR)/scan.odb \
	  --placed $(CHECK_DIR)/stitched.odb --config flow/config.mk

# the check must fail on a database with planted faults
check-floorplan-faults:
	FAULT_INPUT=$(CHECK_DIR)/stitched.odb FAULT_OUTPUT=$(CHECK_DIR)/faults.odb \
	  $(OPENROAD) -log $(CHECK_DIR)/logs/faults.log tests/cases/floorplan_faults.tcl
	! openroad -no_init -no_splash -exit -python scripts/check_floorplan.py --start $(CHECK_DIR)/scan.odb \
	  --placed $(CHECK_DIR)/faults.odb --config flow/config.mk > $(CHECK_DIR)/reports/floorplan_faults.txt
	cat $(CHECK_DIR)/reports/floorplan_faults.txt
	grep -q "FAIL  every macro's pins face its channel" $(CHECK_DIR)/reports/floorplan_faults.txt
	grep -q "FAIL  no cell inside the keep-out" $(CHECK_DIR)/reports/floorplan_faults.txt
	grep -q "FAIL  pin sides by prefix" $(CHECK_DIR)/reports/floorplan_faults.txt
	grep -q "FAIL  16 scan chains.*chain 3 does not run" $(CHECK_DIR)/reports/floorplan_faults.txt
	grep -q "FAIL  16 scan chains.*chain 7 does not run" $(CHECK_DIR)/reports/floorplan_faults.txt
	grep -q "FAIL  stacked reorder macros at least .* um apart (1 closer)" $(CHECK_DIR)/reports/floorplan_faults.txt

clean-flow:
	rm -rf $(FLOW_DIR)

include flow/views.mk

# timing at the slow and fast corners, each read alone, with parasitics estimated from placement
report-%: $(FLOW_DIR)/%.odb flow/report.tcl flow/report_timing.tcl
	LIBRARY_CORNERS=slow REPORT_DB=$< REPORT_NAME=$*_slow $(OPENROAD) -log $(FLOW_DIR)/logs/report_$*_slow.log flow/report.tcl
	LIBRARY_CORNERS=fast REPORT_DB=$< REPORT_NAME=$*_fast $(OPENROAD) -log $(FLOW_DIR)/logs/report_$*_fast.log flow/report.tcl

# the routed design in each mode and corner, with the extracted parasitics of the hand-off views, one corner a session
ROUTED_REPORTS = $(foreach mode,func shift,$(foreach corner,slow typical fast,$(REPORTS_DIR)/routed_$(mode)_$(corner)_timing.txt))

$(REPORTS_DIR)/routed_%_timing.txt: $(FLOW_DIR)/final.odb $(VIEW_SPEF) flow/report.tcl flow/report_timing.tcl $(CONSTRAINTS)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	  LIBRARY_CORNERS=$$corner REPORT_DB=$(FLOW_DIR)/final.odb REPORT_SDC=constraints/tsp_$$mode.sdc \
	  REPORT_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.spef REPORT_NAME=routed_$* \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/report_routed_$*.log flow/report.tcl

report-routed: $(ROUTED_REPORTS)

.PHONY: report-routed

# a global route judged before detailed routing, after its repair: slack at SS on its parasitics, and the nets it
# takes far round
judge-global-route: $(FLOW_DIR)/global_route_repair.odb flow/judge_global_route.tcl scripts/detours.py
	LIBRARY_CORNERS=slow JUDGE_DB=$< $(OPENROAD) -log $(FLOW_DIR)/logs/judge_global_route.log flow/judge_global_route.tcl \
	  > /dev/null
	grep -E "^(worst|tns)|VIOLATED" $(FLOW_DIR)/logs/judge_global_route.log > $(REPORTS_DIR)/global_route_judge.txt
	openroad -no_init -no_splash -exit -python scripts/detours.py $< >> $(REPORTS_DIR)/global_route_judge.txt
	cat $(REPORTS_DIR)/global_route_judge.txt

.PHONY: judge-global-route

# a detailed-route pass judged from its snapshot (JUDGE_ROUTE_DB, for example drt_snapshots/drt_iter0.odb)
JUDGE_ROUTE_DB ?= $(FLOW_DIR)/drt_snapshots/drt_iter0.odb
judge-route: flow/judge_route.tcl
	LIBRARY_CORNERS=$(JUDGE_CORNER) JUDGE_DB=$(JUDGE_ROUTE_DB) $(OPENROAD) \
	  -log $(FLOW_DIR)/logs/judge_route_$(JUDGE_CORNER).log flow/judge_route.tcl > /dev/null
	grep -E "^(worst|tns)|VIOLATED" $(FLOW_DIR)/logs/judge_route_$(JUDGE_CORNER).log \
	  > $(REPORTS_DIR)/route_judge_$(JUDGE_CORNER).txt
	cat $(REPORTS_DIR)/route_judge_$(JUDGE_CORNER).txt

JUDGE_CORNER ?= slow

.PHONY: judge-route

# congestion heat map of the global route
$(REPORTS_DIR)/global_route_congestion.png: $(FLOW_DIR)/cts_repair.odb flow/congestion_picture.tcl flow/config.mk
	$(call STAGE,congestion_picture)

congestion-picture: $(REPORTS_DIR)/global_route_congestion.png

.PHONY: congestion-picture

# the routed design's picture for the README (doc/routed_runNN.png is a copy of routed_small.png, reduced to 64
# colours by ImageMagick's magick, Debian package imagemagick)
layout-picture: $(FLOW_DIR)/final.odb flow/layout_picture.tcl
	mkdir -p $(REPORTS_DIR)
	$(call STAGE,layout_picture)
	test -s $(REPORTS_DIR)/routed.png
	magick $(REPORTS_DIR)/routed.png -colors 64 PNG8:$(REPORTS_DIR)/routed_small.png

.PHONY: layout-picture
