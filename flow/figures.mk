SHELL := /bin/bash
ifndef DESIGN_NICKNAME
include flow/config.mk
endif
FLOW_DIR ?= build/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

DB ?= $(FLOW_DIR)/final.odb
# A SPEF for each corner, with CORNER in its path standing for slow, typical or fast. Without one the
# parasitics are estimated from global routing, or else from placement
export CLOCK_SPEF ?=
START_DB ?= $(FLOW_DIR)/scan.odb
FIGURES_DIR = build/figures
CLOCK_DIR = $(FIGURES_DIR)/$(basename $(notdir $(DB)))
CLOCK_CORNERS = slow typical fast
FIGURES_OPENROAD = openroad -no_init -no_splash -exit -threads 4

.PHONY: clock-report clock-report-faults figures figures-faults

# one session a corner; every corner runs before the verdict
clock-report:
	mkdir -p $(CLOCK_DIR)
	rm -f $(CLOCK_DIR)/*_summary.txt
	status=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(DB) CLOCK_REPORTS=$(CLOCK_DIR) \
	    $(FIGURES_OPENROAD) -log $(CLOCK_DIR)/$$corner.log scripts/clock_report.tcl \
	    > /dev/null || status=1; \
	  grep -E '^(FAIL|parasitics|clock report)' $(CLOCK_DIR)/$$corner.log; \
	done; \
	for corner in $(CLOCK_CORNERS); do cat $(CLOCK_DIR)/$${corner}_summary.txt; echo; done \
	  | tee $(CLOCK_DIR)/clock_report.txt; \
	exit $$status

# A chain of delay cells on one slice_clk leaf net must break the crossing skew and the slice_clk skew. The
# chain adds about 800 ps at the slow corner, so at least 500 ps is asked for, which sets the fault apart
# from a tree that merely misses its targets. The edited database's new nets have no route and no SPEF, so
# its report estimates parasitics from placement
clock-report-faults:
	mkdir -p $(FIGURES_DIR)/faults
	FAULT_INPUT=$(DB) FAULT_OUTPUT=$(FIGURES_DIR)/faults/clock_faults.odb \
	  $(FIGURES_OPENROAD) -log $(FIGURES_DIR)/faults/clock_faults.log tests/cases/clock_faults.tcl
	! CLOCK_CORNER=slow CLOCK_DB=$(FIGURES_DIR)/faults/clock_faults.odb CLOCK_REPORTS=$(FIGURES_DIR)/faults \
	  CLOCK_PARASITICS=placement \
	  $(FIGURES_OPENROAD) -log $(FIGURES_DIR)/faults/clock_report.log scripts/clock_report.tcl > /dev/null
	grep '^FAIL' $(FIGURES_DIR)/faults/clock_report.log
	grep -qE '^FAIL  crossing skew -?([5-9][0-9]{2}|[0-9]{4,})\.' $(FIGURES_DIR)/faults/clock_report.log
	grep -qE '^FAIL  slice_clk skew -?([5-9][0-9]{2}|[0-9]{4,})\.' $(FIGURES_DIR)/faults/clock_report.log

figures:
	mkdir -p $(FIGURES_DIR)
	openroad -no_init -no_splash -exit -python scripts/design_figures.py --db $(DB) --start $(START_DB) \
	  --config flow/config.mk | tee $(CLOCK_DIR)_figures.txt; \
	  exit $${PIPESTATUS[0]}

# every cell swapped to SLVT, and the starting floorplan filled past its utilization
figures-faults:
	mkdir -p $(FIGURES_DIR)/faults
	FAULT_INPUT=$(DB) FAULT_OUTPUT=$(FIGURES_DIR)/faults/slvt_faults.odb \
	  $(FIGURES_OPENROAD) -log $(FIGURES_DIR)/faults/slvt_faults.log tests/cases/clock_slvt_faults.tcl
	FAULT_INPUT=$(START_DB) FAULT_OUTPUT=$(FIGURES_DIR)/faults/area_faults.odb \
	  $(FIGURES_OPENROAD) -log $(FIGURES_DIR)/faults/area_faults.log tests/cases/clock_area_faults.tcl
	! openroad -no_init -no_splash -exit -python scripts/design_figures.py --db $(FIGURES_DIR)/faults/slvt_faults.odb \
	  --start $(FIGURES_DIR)/faults/area_faults.odb --config flow/config.mk > $(FIGURES_DIR)/faults/figures.txt
	cat $(FIGURES_DIR)/faults/figures.txt
	grep -q '^FAIL  SLVT' $(FIGURES_DIR)/faults/figures.txt
	grep -q '^FAIL  starting utilization' $(FIGURES_DIR)/faults/figures.txt
