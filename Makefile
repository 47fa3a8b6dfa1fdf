# PMI engine build: cases, bench, layout and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := all
NUM_THREADS ?= 8

# Speed grade in MHz, each with its own sign-off configuration and build folder
GRADE ?= 1125
ifeq ($(GRADE),1125)
NAME := pmi_engine
BUILD ?= build
GRADE_DESIGN := design.json
else
NAME := pmi_engine_$(GRADE)
BUILD ?= build/$(GRADE)
GRADE_DESIGN := $(BUILD)/design.json
endif

# The base layout is of the locked RTL with the register interface fix, patched in its own folder
FIX_BUILD := $(BUILD)/fixed
DESIGN := $(FIX_BUILD)/design.json
RTL_FILES ?= $(addprefix $(FIX_BUILD)/rtl/,$(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')))
BENCH_FILES ?= $(patsubst tb/%,$(FIX_BUILD)/tb/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))

# VARIANT=eco: the macro clock gating ECO on the grade's base layout, in its own folder
VARIANT ?=
GATE_BUILD := $(BUILD)/gating
RELEASED_NAME := $(NAME)
# VARIANT=spare: spare cell clusters placed on the grade's macro clock gating layout
SPARE_BUILD := $(BUILD)/spare
ifeq ($(VARIANT),eco)
NAME := $(NAME)_eco
DESIGN := $(GATE_BUILD)/design.json
LAYOUT_BUILD := $(GATE_BUILD)
else ifeq ($(VARIANT),spare)
NAME := $(NAME)_spare
DESIGN := $(GATE_BUILD)/design.json
LAYOUT_BUILD := $(SPARE_BUILD)
else ifneq ($(VARIANT),)
$(error unknown VARIANT $(VARIANT))
else
LAYOUT_BUILD := $(BUILD)
endif
CONFIG := signoff/$(NAME).toml
export PMI_GRADE := $(GRADE)

-include tools/tools.mk
-include flow/flow.mk
-include tools/scan.mk
-include tools/sim.mk
-include model/model.mk
-include eco/eco.mk
-include eco/power.mk
-include eco/checks.mk

.PHONY: all bench ci signoff own_checks design

# The grade's design description: design.json with the grade's core_clk period
design: $(DESIGN)

$(BUILD)/design.json: design.json scripts/grade_design.py constraints/pmi_engine_func.sdc
	@mkdir -p $(@D)
	python3 scripts/grade_design.py --grade $(GRADE) design.json $@

all: place

# Testbench, design description and lock, as sign-off runs them
bench: $(DESIGN)
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# Model tests, the flow through placement with its floorplan check, equivalence, the early
# sign-off run, and sign-off's function checks with the outline goals on the placed layout
# (the early run judges no goals); then the 1.2 GHz grade through placement, its floorplan
# check and its early run, and the macro clock gating ECO's testbench on the patched RTL
ci:
	python3 -m pytest -q model/test_model.py
	$(MAKE) place check_floorplan equivalence early
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants,placement,goals \
	  -D layout_def=$(PLACE_DEF) --out $(BUILD)/signoff/ci
	$(MAKE) GRADE=1200 place check_floorplan early
	$(MAKE) VARIANT=eco gating_design
	signoff run signoff/pmi_engine_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci_eco
	$(MAKE) GRADE=1200 VARIANT=eco gating_design
	signoff run signoff/pmi_engine_1200_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci_1200_eco
	signoff validate signoff/pmi_engine_spare.toml
	signoff validate signoff/pmi_engine_1200_spare.toml

# Layout from RTL to the final GDS, the hand-off views and the picture, then the whole sign-off.
# Each grade signs off its base layout, the macro clock gating ECO built on it and the spare cells
# placed on that, each with its own configuration and own checks; the hand-off views are the spare layout's.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
# The hand-off's timing sessions (six SDCs, then the Liberty views' 162 arc and 6 pulse-width sessions of one thread each) run
# side by side on every core
# SIGNOFF_JOBS caps the cores of each sign-off run, so that a second run beside it fits in memory
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?=
SIGNOFF_JOBS_FLAG = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
HANDOFF_JOBS ?= $(shell nproc)
signoff: $(DESIGN)
	@test -z "$(VARIANT)" || { echo "make signoff builds and signs off the base layout and its ECOs: leave VARIANT unset" >&2; exit 1; }
	$(MAKE) $(FINAL_GDS) image_final
	$(MAKE) VARIANT=eco gating_synth
	$(MAKE) VARIANT=eco $(GATE_BUILD)/final/pmi_engine.gds
	$(MAKE) VARIANT=spare $(SPARE_BUILD)/final/pmi_engine.gds
	$(MAKE) VARIANT=spare -j6 handoff_sdcs
	$(MAKE) VARIANT=spare -j$(HANDOFF_JOBS) handoff_views
	$(MAKE) VARIANT=spare signoff_layout
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS_FLAG) --out $(BUILD)/signoff/$(NAME) || status=1; \
	$(MAKE) own_checks || status=1; \
	signoff run signoff/$(NAME)_eco.toml $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS_FLAG) --out $(BUILD)/signoff/$(NAME)_eco || status=1; \
	$(MAKE) VARIANT=eco own_checks || status=1; \
	signoff run signoff/$(NAME)_spare.toml $(SIGNOFF_FLAGS) $(SIGNOFF_JOBS_FLAG) --out $(BUILD)/signoff/$(NAME)_spare || status=1; \
	$(MAKE) VARIANT=spare own_checks || status=1; \
	exit $$status

# The project's own checks of what sign-off does not measure, on the layout of the grade or variant.
# Only the spare layout hands off views. An ECO layout is also held to the clock arrivals and macro pins' slack
# of the layout it starts from, and the spare layout to the reach and ties of its clusters.
own_checks: $(if $(VARIANT),,check_floorplan)
	python3 scripts/check_vt_share.py $(FINAL_DEF)
	$(MAKE) scan_sim SCAN_NETLIST=$(FINAL_DIR)/pmi_engine.v
	$(MAKE) $(if $(VARIANT),gating_xcheck,xcheck)
	$(MAKE) path_report
	$(if $(VIEWS_DIR),$(MAKE) check_views)
	$(if $(VIEWS_DIR),$(MAKE) check_handoff)
	$(if $(VARIANT),$(MAKE) gating_enable_cone)
	$(if $(VARIANT),$(MAKE) clock_compare)
	$(if $(VARIANT),$(MAKE) macro_pin_compare)
	$(if $(filter spare,$(VARIANT)),$(MAKE) spare_check)

# Stall, broadcast and covariance paths on sign-off's parasitics, one corner a session; fails where an
# exception reaches them
SIGNOFF_DIR := $(BUILD)/signoff/$(NAME)
PATH_DIR := $(LAYOUT_BUILD)/paths
.PHONY: path_report timing_excerpt turnaround
# The ECO's stall is held to the endpoint list of the base layout, which is written afresh first.
STALL_REFERENCE_DIR := $(BUILD)/paths
path_report: $(FLOW_SEQ)
	$(if $(VARIANT),$(MAKE) --no-print-directory path_report VARIANT=)
	@mkdir -p $(PATH_DIR)
	for pair in slow:SS fast:FF; do corner=$${pair%:*}; tag=$${pair#*:}; \
	  test -f $(SIGNOFF_DIR)/parasitics/$$tag.spef || { echo "no sign-off parasitics at $$tag" >&2; exit 1; }; \
	  $(LAYOUT_ENV) LAYOUT_CORNERS=$$corner IN_DB=$(CURDIR)/$(FINAL_DB) \
	    SPEF=$(CURDIR)/$(SIGNOFF_DIR)/parasitics/$$tag.spef REPORT=$(CURDIR)/$(PATH_DIR)/single_cycle_$$tag.rpt \
	    STALL_ENDPOINTS=$(CURDIR)/$(PATH_DIR)/stall_endpoints_$$tag.txt \
	    $(if $(VARIANT),STALL_ENDPOINTS_REF=$(CURDIR)/$(STALL_REFERENCE_DIR)/stall_endpoints_$$tag.txt) \
	    $(LAYOUT_RUN) scripts/path_report.tcl > $(PATH_DIR)/single_cycle_$$tag.log 2>&1 \
	    || { grep '^FAIL' $(PATH_DIR)/single_cycle_$$tag.log; tail -2 $(PATH_DIR)/single_cycle_$$tag.log; exit 1; }; \
	  grep -E '^(FAIL|macro clock gates|stall endpoints|path report)' $(PATH_DIR)/single_cycle_$$tag.log; \
	done

# Hold slack of every endpoint at FF under the flow's own parasitic estimates and under sign-off's,
# on the final layout in both modes, and at the clock tree and global route stages on their own layouts
HOLD_DIR := $(LAYOUT_BUILD)/hold
HOLD_RUNS := $(foreach mode,func shift,$(foreach parasitics,placement global_route extraction signoff,final:$(parasitics):$(mode))) \
  cts:placement:func grt:global_route:func
.PHONY: hold_compare
hold_compare: $(FLOW_SEQ)
	@for file in $(FINAL_DB) $(CTS_DB) $(GRT_DB) $(SIGNOFF_DIR)/parasitics/FF.spef \
	  $(SIGNOFF_DIR)/timing/func/FF/sta.tsv $(SIGNOFF_DIR)/timing/shift/FF/sta.tsv; do \
	  test -s $$file || { echo "hold_compare: $$file is missing" >&2; exit 1; }; \
	done
	@mkdir -p $(HOLD_DIR)
	rm -f $(HOLD_DIR)/*.tsv
	for run in $(HOLD_RUNS); do IFS=: read stage parasitics mode <<< "$$run"; \
	  case $$stage in final) db=$(FINAL_DB);; cts) db=$(CTS_DB);; grt) db=$(GRT_DB);; esac; \
	  name=$${stage}_$${parasitics}_$$mode; echo "hold slack, $$stage layout, $$parasitics, $$mode"; \
	  $(LAYOUT_ENV) LAYOUT_CORNERS=fast IN_DB=$(CURDIR)/$$db SDC=$(CURDIR)/constraints/pmi_engine_$$mode.sdc PARASITICS=$$parasitics \
	    SPEF=$(CURDIR)/$(SIGNOFF_DIR)/parasitics/FF.spef OUT=$(CURDIR)/$(HOLD_DIR)/$$name.tsv \
	    $(LAYOUT_RUN) scripts/hold_slack.tcl > $(HOLD_DIR)/$$name.log 2>&1 \
	    || { rm -f $(HOLD_DIR)/$$name.tsv; tail -5 $(HOLD_DIR)/$$name.log; exit 1; }; \
	  grep '^hold slack:' $(HOLD_DIR)/$$name.log; \
	done
	python3 scripts/hold_compare.py --hold $(HOLD_DIR) --signoff $(SIGNOFF_DIR) > $(HOLD_DIR)/hold_compare.txt; \
	  status=$$?; cat $(HOLD_DIR)/hold_compare.txt; exit $$status

# Worst paths of the last sign-off run, and the worst solver turnaround over its testbench runs
timing_excerpt:
	@mkdir -p $(PATH_DIR)
	python3 scripts/timing_excerpt.py $(SIGNOFF_DIR)/timing --run "$(RUN)" > $(PATH_DIR)/timing_excerpt.txt
	@cat $(PATH_DIR)/timing_excerpt.txt

turnaround:
	@logs=$$(ls $(SIGNOFF_DIR)/bench/run.*.log) && \
	  grep -h -o 'TURN_MAX [0-9]*' $$logs | awk '{ if ($$2 > worst) worst = $$2; n++ } \
	    END { if (!n) { print "no TURN_MAX in the bench logs"; exit 1 } print "TURN_MAX worst", worst, "over", n, "reports"}'

# Picture of the routed design with the cells coloured by unit, and the units' geometry
UNITS_IMAGE := $(FINAL_DIR)/pmi_engine_units.png
UNITS_DUMP := $(FINAL_DIR)/pmi_engine_units_dump.txt
.PHONY: image_units
image_units: $(UNITS_IMAGE)

$(UNITS_IMAGE): $(FINAL_DB) scripts/unit_image.tcl scripts/unit_image.py
	NUM_THREADS=$(NUM_THREADS) IN_DB=$(CURDIR)/$(FINAL_DB) UNIT_DUMP=$(CURDIR)/$(UNITS_DUMP) \
	  $(LAYOUT_RUN) scripts/unit_image.tcl > $(FINAL_DIR)/units.log 2>&1 || { tail -20 $(FINAL_DIR)/units.log; exit 1; }
	$(PYTHON_EXE) scripts/unit_image.py $(UNITS_DUMP) --png $@ --table $(FINAL_DIR)/pmi_engine_units.txt \
	  >> $(FINAL_DIR)/units.log 2>&1 || { tail -20 $(FINAL_DIR)/units.log; exit 1; }
	@test -s $@ && test $$(stat -c %s $@) -lt 300000 || { echo "picture missing or over 300 KB" >&2; exit 1; }

# Pin table of the integration notes (doc/pin_table.inc is the committed copy)
.PHONY: pin_table
pin_table:
	@mkdir -p $(PATH_DIR)
	python3 scripts/pin_table.py $(FINAL_DEF) --run "$(RUN)" > $(PATH_DIR)/pin_table.inc

# Cells that each layout stage adds, by cause
.PHONY: added_cells
added_cells:
	@mkdir -p $(PATH_DIR)
	openroad -no_splash -threads $(NUM_THREADS) -python -exit scripts/count_added_cells.py $(BUILD) > $(PATH_DIR)/added_cells.txt
	@cat $(PATH_DIR)/added_cells.txt
