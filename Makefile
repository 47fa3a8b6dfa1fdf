# PMI engine build: cases, bench, layout and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := all
NUM_THREADS ?= 8
BUILD ?= build

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk

.PHONY: all bench ci signoff

all: place

# Testbench, design description and lock, as sign-off runs them
bench:
	signoff run signoff/pmi_engine.toml --only lock,design,bench --out $(BUILD)/signoff/bench
