SHELL := /bin/bash
CONFIG := signoff/tsp.toml
SIGNOFF_CORES ?= 6

.PHONY: all ci bench function test-model model signoff

all: place

include flow/flow.mk

test-model:
	python3 -m pytest -q model

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

model:
	$(MAKE) -C proto

ci:
	python3 scripts/ci.py

signoff:
	signoff run $(CONFIG)
