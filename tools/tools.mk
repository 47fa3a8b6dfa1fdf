# Tool command lines: synthesis (gatesyn), layout (laypnr), equivalence (eqcheck)

NUM_THREADS ?= 8
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
EQCHECK_WALL_S ?= 3600

# Layout scripts run in laypnr, which takes OpenROAD's Tcl; its own options come from LAYOUT_OPTIONS
LAYOUT_OPTIONS := tools/layout_options.tcl
LAYOUT_RUN = LAYOUT_OPTIONS=$(CURDIR)/$(LAYOUT_OPTIONS) $(LAYPNR) -exit

# RTL from design.json, unless given on make's command line
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_TOP := pmi_engine

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(RTL_TOP).v
SYNTH_SDC := constraints/pmi_engine_func.sdc

.PHONY: synth eqcheck equivalence

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json lists no files" >&2; exit 1; }
	@scripts/stamp.sh $@ $(GATESYN) $(NUM_THREADS) $(RTL_FILES) -- tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(RTL_TOP), $(words $(RTL_FILES)) files"
	$(GATESYN) tools/synth.tcl $(RTL_TOP) $(SYNTH_DIR) $(SYNTH_SDC) $(NUM_THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|worst slack' $(SYNTH_DIR)/synth.log
	@awk '/^ +[0-9]+ +[0-9.]+ +[A-Za-z]/ && $$3 != "cells" { cells += $$1; if ($$3 ~ /_SL$$/) slvt += $$1 } \
	  END { printf "cells %d, SLVT %d (%.1f%%, limit 28%%)\n", cells, slvt, 100 * slvt / cells }' \
	  $(SYNTH_DIR)/cell_counts.txt | tee $(SYNTH_DIR)/vt.txt

# Equivalence of the placed netlist, scan stitched, against the RTL in functional mode
EQ_DIR := $(BUILD)/eqcheck
EQ_LIBS = $(shell tclsh tools/liberty_list.tcl $(FLOW_HOME) SS)

eqcheck: $(EQ_DIR)/pass

# Neutral name for the rest of the build
equivalence: eqcheck

# flow/flow.mk sets PLACE_DB after this file is read, so its name is expanded a second time
.SECONDEXPANSION:
$(EQ_DIR)/inputs.sha: $$(PLACE_DB) FORCE
	@scripts/stamp.sh $@ $(EQCHECK) $(EQCHECK_WALL_S) -- $(PLACE_NETLIST) $(SYNTH_NETLIST) tools/eqcheck.yaml.in tools/drop_ports.py $(RTL_FILES)

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha
	@rm -f $@
	@mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(RTL_TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/drop_ports.py $(PLACE_NETLIST) $(EQ_DIR)/in/placed.v scan_out TAPCELL_ASAP7_75t_L
	rm -rf $(EQ_DIR)/in/stages && cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@LIBS@|$(foreach lib,$(EQ_LIBS),"$(lib)",)|; s|,\]|]|' -e 's|@WALL@|$(EQCHECK_WALL_S)|' -e 's|@THREADS@|$(NUM_THREADS)|' \
	  tools/eqcheck.yaml.in > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -5 eqcheck.log; echo "eqcheck exit $$status"; test $$status -eq 0
	@touch $@

FORCE:
