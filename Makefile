# PMI engine build: cases, bench, layout and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := all
NUM_THREADS ?= 8
BUILD ?= build

-include tools/tools.mk
-include flow/flow.mk
-include tools/scan.mk
-include tools/sim.mk
-include model/model.mk

.PHONY: all bench ci signoff own_checks

all: place

# Testbench, design description and lock, as sign-off runs them
bench:
	signoff run signoff/pmi_engine.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# Model tests, sign-off's function checks, the flow through placement, equivalence,
# the early sign-off run on the placed layout and the floorplan check
ci:
	python3 -m pytest -q model/test_model.py
	signoff run signoff/pmi_engine.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	$(MAKE) place check_floorplan equivalence early

# Layout from RTL to the ECO's GDS, the hand-off views and the picture, then the whole sign-off
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) signoff_layout
	status=0; \
	signoff run signoff/pmi_engine.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pmi_engine || status=1; \
	$(MAKE) own_checks || status=1; \
	exit $$status

# The project's own checks of what sign-off does not measure
own_checks: check_floorplan
	python3 scripts/check_vt_share.py $(BUILD)/final/pmi_engine.def
	$(MAKE) scan_sim SCAN_NETLIST=$(BUILD)/final/pmi_engine.v
	$(MAKE) xcheck
