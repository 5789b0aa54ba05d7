SHELL := /bin/bash
CONFIG := signoff/tsp.toml
SIGNOFF_CORES ?= 6
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, which later runs are held to
SIGNOFF_ARGS ?=

.PHONY: all ci bench function test-model model signoff throughput-depth8 throughput-depth16 check-v1-guards check-v1-guards-faults

all: place

include flow/flow.mk
include tb/checks/checks.mk
include flow/figures.mk

test-model:
	python3 -m pytest -q model

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/function

model:
	$(MAKE) -C proto

# the sustained throughput tests, at the queue depth where the requirement states it, and at depth 16 for the tests
# at the latency limits: those at 25% dirty lines in random answer order and at the latency limits (over 60,000 and
# 240,000 cycles) on 24 seeds, the others on 12; every run is judged, and both scripts run before the verdict
throughput-depth8:
	status=0; \
	python3 scripts/workload_depth.py --depth 8 --seeds $(SEEDS_24) --tests dirty25_any_order,latency_limits,latency_limits_long \
	  || status=1; \
	python3 scripts/workload_depth.py --depth 8 --seeds $(SEEDS_12) --tests dirty25,dirty25_even || status=1; \
	exit $$status

throughput-depth16:
	python3 scripts/workload_depth.py --depth 16 --seeds $(SEEDS_24) --tests latency_limits,latency_limits_long

SEEDS_12 = 1 2 3 4 5 6 7 8 9 10 11 12
SEEDS_24 = $(SEEDS_12) 13 14 15 16 17 18 19 20 21 22 23 24

ci:
	python3 scripts/ci.py

# the router's V1 guards in flow/detail_route.tcl against the boxes worked out from the ICGx8DC cell's LEF; the
# -faults target must fail on a copy with one box left out
check-v1-guards:
	python3 scripts/v1_guards.py --check flow/detail_route.tcl

check-v1-guards-faults:
	! python3 scripts/v1_guards.py --check tests/cases/v1_guards_missing_box.tcl

# the whole flow to GDS and the views, then the sign-off command and the project's own checks; every check runs
# before the verdict; the clock report reads the views' extracted SPEF of each corner
OWN_CHECKS = scan-shift scan-shift-faults four-state four-state-faults divider-sync divider-sync-faults \
  clock-report clock-report-faults figures figures-faults

signoff: views
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/tsp; \
	  status=$$?; $(MAKE) -k $(OWN_CHECKS) CLOCK_SPEF='$(VIEWS_DIR)/$(DESIGN_NAME)_CORNER.spef' || status=1; \
	  exit $$status
