# Scan shift simulation of a netlist in Poppy, the four-state simulator

SCAN_NETLIST ?= $(PLACE_NETLIST)
SCAN_STITCH_LOG ?= $(PLACE_DIR)/place.log
SCAN_DIR := $(BUILD)/scan_sim
SCAN_THREADS ?= 4
SCAN_TIMEOUT_S ?= 600
POPPY ?= poppy

SCAN_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_FILES = $(sort $(wildcard $(SCAN_KIT)/asap7sc7p5t_*.v)) $(SCAN_KIT)/empty.v
SCAN_MODELS := $(sort $(wildcard rtl/sim/*.sv))

.PHONY: scan_sim

# The placed netlist is brought up to date only when it is the one under test.
scan_sim: $(if $(filter $(PLACE_NETLIST),$(SCAN_NETLIST)),$(PLACE_DB))
	@rm -f $(SCAN_DIR)/pass $(SCAN_DIR)/cells.v $(SCAN_DIR)/chains.f
	@mkdir -p $(SCAN_DIR)
	@test -f $(SCAN_NETLIST) || { echo "scan_sim: no netlist $(SCAN_NETLIST)" >&2; exit 1; }
	@test -f $(SCAN_STITCH_LOG) || { echo "scan_sim: no stitch report $(SCAN_STITCH_LOG)" >&2; exit 1; }
	@test -f $(SCAN_KIT)/empty.v -a -n "$(wildcard $(SCAN_KIT)/asap7sc7p5t_*.v)" \
	  || { echo "scan_sim: no cell models in $(SCAN_KIT)" >&2; exit 1; }
	@echo "scan shift: $(SCAN_NETLIST)"
	@start=$$SECONDS; \
	python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) --stitch-log $(SCAN_STITCH_LOG) \
	  --kit $(SCAN_KIT_FILES) --models $(SCAN_MODELS) \
	  --cells $(SCAN_DIR)/cells.v --plusargs $(SCAN_DIR)/chains.f > $(SCAN_DIR)/chains.log 2>&1; trace=$$?; \
	cat $(SCAN_DIR)/chains.log; \
	timeout $(SCAN_TIMEOUT_S) $(POPPY) sim --top pmi_scan_tb -nospecify --threads $(SCAN_THREADS) \
	  --build-threads $(SCAN_THREADS) -f $(SCAN_DIR)/chains.f \
	  tests/scan/pmi_scan_tb.sv $(SCAN_NETLIST) $(SCAN_DIR)/cells.v $(SCAN_KIT_FILES) $(SCAN_MODELS) \
	  > $(SCAN_DIR)/sim.log 2>&1; sim=$$?; \
	grep -E '^(chain | *[0-9]+ +(core|apb)_clk |[0-9]+ shift cycles)|SCAN (PASS|FAIL)' $(SCAN_DIR)/sim.log \
	  || tail -20 $(SCAN_DIR)/sim.log; \
	echo "scan_sim: trace exit $$trace, simulator exit $$sim, $$((SECONDS - start)) s"; \
	test $$trace -eq 0 -a $$sim -eq 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log
	@touch $(SCAN_DIR)/pass
