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

.PHONY: all bench ci signoff

all: place

# Testbench, design description and lock, as sign-off runs them
bench:
	signoff run signoff/pmi_engine.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# Model tests, sign-off's function checks, the flow through placement, equivalence,
# the early sign-off run on the placed layout and the floorplan check
ci:
	python3 -m pytest -q model/test_model.py
	signoff run signoff/pmi_engine.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci
	$(MAKE) place check_floorplan eqcheck early

# Layout from RTL to the ECO's GDS, the hand-off views and the picture, then the whole sign-off
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) signoff_layout
	signoff run signoff/pmi_engine.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pmi_engine
