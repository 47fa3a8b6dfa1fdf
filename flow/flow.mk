# Layout stages of pmi_engine; each is redone when the content of its inputs changes

FLOOR_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
FLOORPLAN_DB := $(FLOOR_DIR)/2_floorplan.odb
PLACE_DB := $(PLACE_DIR)/3_place.odb
PLACE_DEF := $(PLACE_DIR)/3_place.def
PLACE_NETLIST := $(PLACE_DIR)/3_place.v
FUNC_SDC := constraints/pmi_engine_func.sdc
SHIFT_SDC := constraints/pmi_engine_shift.sdc
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Run-time copies of the sequential libraries whose clock gates pass a held-open clock, so that the
# flow times every register behind a gate in scan shift, as sign-off and the hand-off do
SEQ_LIB_DIR := $(BUILD)/libs
FLOW_SEQ := $(foreach tag,SS TT FF,$(foreach vt,LVT SLVT,$(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(tag)_nldm_220123.lib))
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(LAYOUT_OPTIONS) $(FLOW_SEQ)

$(SEQ_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/icg_liberty.py
	@mkdir -p $(@D)
	python3 scripts/icg_liberty.py $< $@

MACRO_LEF_DIR := $(BUILD)/macros
LAYOUT_ENV = FLOW_DIR=$(CURDIR)/flow NUM_THREADS=$(NUM_THREADS) SDC_FUNC=$(CURDIR)/$(FUNC_SDC) MACRO_LEF_DIR=$(CURDIR)/$(MACRO_LEF_DIR) \
  SEQ_LIB_DIR=$(CURDIR)/$(SEQ_LIB_DIR)

# Run-time copy of the 128x64 register file's LEF
# Its M4 supply stripes reach to 0.048 um from the pin edge, beside pins at the same height, and every
# route into those pins breaks M4 end-of-line and corner spacing against them (290 markers, all at
# u_est_buf). The copy stops the stripes 0.096 um from the edges, as the 64x64 register file's do.
REGFILE_LEF := $(MACRO_LEF_DIR)/fakeregfile_128x64.lef
$(REGFILE_LEF): scripts/macro_lef.py
	@mkdir -p $(MACRO_LEF_DIR)
	python3 scripts/macro_lef.py $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $@ 0.096

.PHONY: floorplan place place_gate check_floorplan image early

floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)

$(FLOOR_DIR)/inputs.sha: $(SYNTH_NETLIST) $(REGFILE_LEF) $(FLOW_SEQ) FORCE
	@scripts/stamp.sh $@ $(NUM_THREADS) -- $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	  flow/pins_north.txt flow/pdn.tcl flow/scan_swap.tcl $(FUNC_SDC) $(SYNTH_NETLIST) $(REGFILE_LEF)

$(FLOORPLAN_DB): $(FLOOR_DIR)/inputs.sha
	@echo "floorplan"
	@mkdir -p $(FLOOR_DIR)
	$(LAYOUT_ENV) NETLIST=$(CURDIR)/$(SYNTH_NETLIST) OUT_DIR=$(CURDIR)/$(FLOOR_DIR) \
	  $(LAYOUT_RUN) flow/floorplan.tcl > $(FLOOR_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOOR_DIR)/floorplan.log; exit 1; }

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DB) $(FLOW_SEQ) FORCE
	@scripts/stamp.sh $@ $(NUM_THREADS) -- $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/place_checks.tcl \
	  $(FUNC_SDC) $(SHIFT_SDC) $(FLOORPLAN_DB)

# The gate runs in both modes; a placement that fails it is removed, so that the stage runs again.
$(PLACE_DB): $(PLACE_DIR)/inputs.sha
	@echo "placement"
	@mkdir -p $(PLACE_DIR)
	$(LAYOUT_ENV) IN_DB=$(CURDIR)/$(FLOORPLAN_DB) OUT_DIR=$(CURDIR)/$(PLACE_DIR) \
	  $(LAYOUT_RUN) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@grep -E '^(worst slack|tns)' $(PLACE_DIR)/place.log
	@$(MAKE) --no-print-directory place_gate PLACE_GATE_DB=$(CURDIR)/$(PLACE_DB) || { rm -f $(PLACE_DB); exit 1; }

# Placement gate on any placed database (PLACE_GATE_DB, and the SDCs by FUNC_SDC and SHIFT_SDC)
PLACE_GATE_DB ?= $(CURDIR)/$(PLACE_DB)
place_gate: $(FLOW_SEQ)
	@mkdir -p $(PLACE_DIR)
	$(LAYOUT_ENV) IN_DB=$(PLACE_GATE_DB) SDC=$(abspath $(FUNC_SDC)) LAYOUT_CHECKS=1 \
	  $(LAYOUT_RUN) flow/place_checks.tcl > $(PLACE_DIR)/gate_func.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|placement gate)' $(PLACE_DIR)/gate_func.log; test $$status -eq 0
	$(LAYOUT_ENV) IN_DB=$(PLACE_GATE_DB) SDC=$(abspath $(SHIFT_SDC)) LAYOUT_CHECKS=0 \
	  $(LAYOUT_RUN) flow/place_checks.tcl > $(PLACE_DIR)/gate_shift.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|placement gate)' $(PLACE_DIR)/gate_shift.log; test $$status -eq 0

# Floorplan and scan targets on the placed design
check_floorplan: $(PLACE_DB)
	FLOW_DIR=$(CURDIR)/flow LAYOUT_DEF=$(CURDIR)/$(PLACE_DEF) openroad -exit -no_init scripts/check_floorplan.tcl

# Small picture of the placed design
image: $(PLACE_DIR)/pmi_engine.png

$(PLACE_DIR)/pmi_engine.png: $(PLACE_DB)
	LAYOUT_DEF=$(CURDIR)/$(PLACE_DEF) IMAGE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_image.tcl > $(PLACE_DIR)/image.log 2>&1
	@test -s $@ && test $$(stat -c %s $@) -lt 300000 || { echo "picture missing or over 300 KB" >&2; exit 1; }

# Constraints and taps on the placed design, by the sign-off command
early: $(PLACE_DB) $(DESIGN)
	signoff run $(CONFIG) --early $(PLACE_DEF) --out $(BUILD)/signoff/early

# Clock tree, routing and final views
CTS_DIR := $(BUILD)/cts
GRT_DIR := $(BUILD)/grt
ROUTE_DIR := $(BUILD)/route
FROZEN_DIR := $(BUILD)/final
FINAL_DIR := $(LAYOUT_BUILD)/final
CTS_DB := $(CTS_DIR)/4_cts.odb
GRT_DB := $(GRT_DIR)/5_1_grt.odb
ROUTE_DB := $(ROUTE_DIR)/pmi_engine.odb
FINAL_DB := $(FINAL_DIR)/pmi_engine.odb
FINAL_DEF := $(FINAL_DIR)/pmi_engine.def
FINAL_GDS := $(FINAL_DIR)/pmi_engine.gds
ECO_DIR := $(BUILD)/eco
ECO_DB := $(ECO_DIR)/pmi_engine.odb
GATING_DIR := $(GATE_BUILD)/eco
GATING_DB := $(GATING_DIR)/pmi_engine.odb
SPARE_DIR := $(SPARE_BUILD)/stage
SPARE_DB := $(SPARE_DIR)/pmi_engine.odb
LAST_DB := $(if $(filter eco,$(VARIANT)),$(GATING_DB),$(if $(filter spare,$(VARIANT)),$(SPARE_DB),$(ECO_DB)))

.PHONY: cts grt route gds

cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB)

$(CTS_DIR)/inputs.sha: $(PLACE_DB) $(FLOW_SEQ) FORCE
	@scripts/stamp.sh $@ $(NUM_THREADS) -- $(FLOW_COMMON) flow/cts.tcl flow/scan_reorder.tcl $(FUNC_SDC) $(PLACE_DB)

$(CTS_DB): $(CTS_DIR)/inputs.sha
	@echo "clock tree"
	@mkdir -p $(CTS_DIR)
	$(LAYOUT_ENV) IN_DB=$(CURDIR)/$(PLACE_DB) OUT_DIR=$(CURDIR)/$(CTS_DIR) \
	  $(LAYOUT_RUN) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	@grep -E '^(worst slack|tns)' $(CTS_DIR)/cts.log | tail -4

$(GRT_DIR)/inputs.sha: $(CTS_DB) $(FLOW_SEQ) FORCE
	@scripts/stamp.sh $@ $(NUM_THREADS) -- $(FLOW_COMMON) flow/grt.tcl $(FUNC_SDC) $(CTS_DB)

$(GRT_DB): $(GRT_DIR)/inputs.sha
	@echo "global route"
	@mkdir -p $(GRT_DIR)
	$(LAYOUT_ENV) IN_DB=$(CURDIR)/$(CTS_DB) OUT_DIR=$(CURDIR)/$(GRT_DIR) \
	  $(LAYOUT_RUN) flow/grt.tcl > $(GRT_DIR)/grt.log 2>&1 || { tail -20 $(GRT_DIR)/grt.log; exit 1; }
	@grep -E '^(worst slack|tns)' $(GRT_DIR)/grt.log | tail -4

$(ROUTE_DIR)/inputs.sha: $(GRT_DB) $(FLOW_SEQ) FORCE
	@scripts/stamp.sh $@ $(NUM_THREADS) -- $(FLOW_COMMON) flow/drt.tcl flow/reroute.tcl flow/write_views.tcl $(FUNC_SDC) $(SHIFT_SDC) $(GRT_DB)

# Only the ECO writes the final folder, so that a rerouted layout never stands there in its place.
$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha
	@echo "detailed route"
	@mkdir -p $(ROUTE_DIR)
	$(LAYOUT_ENV) SDC_SHIFT=$(CURDIR)/$(SHIFT_SDC) IN_DB=$(CURDIR)/$(GRT_DB) OUT_DIR=$(CURDIR)/$(ROUTE_DIR) \
	  $(LAYOUT_RUN) flow/drt.tcl > $(ROUTE_DIR)/drt.log 2>&1 || { tail -20 $(ROUTE_DIR)/drt.log; exit 1; }
	@grep -E '^(routing markers|worst slack|tns)' $(ROUTE_DIR)/drt.log

# GDS: the final DEF streamed with the standard cells' layouts. The SRAM models have no layout,
# so their cells stay empty.
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,$(filter-out fakeregfile_128x64,$(MACROS)),$(PLATFORM_DIR)/lef/$(macro).lef) $(REGFILE_LEF)
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
PYTHON_EXE ?= python3

gds: $(FINAL_GDS)

$(FINAL_DIR)/gds_inputs.sha: $(LAST_DB) FORCE
	@scripts/stamp.sh $@ -- scripts/gds_merge.py $(FINAL_DEF)

$(FINAL_GDS): $(FINAL_DIR)/gds_inputs.sha
	@echo "GDS"
	$(PYTHON_EXE) scripts/gds_merge.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top pmi_engine \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) $(foreach macro,$(MACROS),--empty $(macro)) \
	  --out $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(FINAL_DIR)/gds.log

# ECO on the routed design, in shift mode and then the functional one. Each pass extracts its own
# wires, so that the layout never depends on an earlier sign-off run in the build folder.

.PHONY: eco handoff image_final signoff_layout

eco: $(ECO_DB)

$(ECO_DIR)/inputs.sha: $(ROUTE_DB) $(FLOW_SEQ) FORCE
	@scripts/stamp.sh $@ $(NUM_THREADS) -- $(FLOW_COMMON) flow/eco.tcl flow/reroute.tcl flow/write_views.tcl $(FUNC_SDC) $(SHIFT_SDC) $(ROUTE_DB)

$(ECO_DB): $(ECO_DIR)/inputs.sha
	@echo "ECO"
	@mkdir -p $(ECO_DIR) $(FROZEN_DIR)
	@mkdir -p $(ECO_DIR)/shift
	$(LAYOUT_ENV) SDC_SHIFT=$(CURDIR)/$(SHIFT_SDC) IN_DB=$(CURDIR)/$(ROUTE_DB) OUT_DIR=$(CURDIR)/$(ECO_DIR)/shift \
	  SDC_ECO=$(CURDIR)/$(SHIFT_SDC) ECO_MODE=shift \
	  $(LAYOUT_RUN) flow/eco.tcl > $(ECO_DIR)/eco_shift.log 2>&1 || { tail -20 $(ECO_DIR)/eco_shift.log; exit 1; }
	@grep -E '^(parasitics|ECO|routing markers|worst slack|tns)' $(ECO_DIR)/eco_shift.log
	$(LAYOUT_ENV) SDC_SHIFT=$(CURDIR)/$(SHIFT_SDC) IN_DB=$(CURDIR)/$(ECO_DIR)/shift/pmi_engine.odb OUT_DIR=$(CURDIR)/$(ECO_DIR) \
	  SDC_ECO=$(CURDIR)/$(FUNC_SDC) ECO_MODE=func \
	  $(LAYOUT_RUN) flow/eco.tcl > $(ECO_DIR)/eco_func.log 2>&1 || { tail -20 $(ECO_DIR)/eco_func.log; exit 1; }
	@grep -E '^(parasitics|ECO|routing markers|worst slack|tns)' $(ECO_DIR)/eco_func.log
	cp $(ECO_DIR)/pmi_engine.def $(ECO_DIR)/pmi_engine.v $(ECO_DIR)/pmi_engine_*.sdc $(ECO_DIR)/pmi_engine_*.spef $(FROZEN_DIR)/
	cp $(ECO_DIR)/pmi_engine.odb $(FROZEN_DIR)/pmi_engine.odb

# Macro clock gating on the grade's base layout (VARIANT=eco): the gates in place of the macros' clock buffers,
# then the hold repair of both modes as in the base layout's ECO stage, on the gated layout
.PHONY: gating
gating: $(GATING_DB)
GATE_CELLS := flow/gate_cells_$(GRADE).tcl

$(GATING_DIR)/inputs.sha: $(ECO_DB) $(FLOW_SEQ) FORCE
	@scripts/stamp.sh $@ $(NUM_THREADS) -- $(FLOW_COMMON) flow/macro_gating.tcl $(GATE_CELLS) flow/eco.tcl flow/reroute.tcl flow/write_views.tcl \
	  $(FUNC_SDC) $(SHIFT_SDC) $(FROZEN_DIR)/pmi_engine.def

$(GATING_DB): $(GATING_DIR)/inputs.sha
	@echo "macro clock gating"
	@mkdir -p $(GATING_DIR)/gates $(GATING_DIR)/shift $(FINAL_DIR)
	$(LAYOUT_ENV) SDC_SHIFT=$(CURDIR)/$(SHIFT_SDC) IN_DB=$(CURDIR)/$(FROZEN_DIR)/pmi_engine.odb OUT_DIR=$(CURDIR)/$(GATING_DIR)/gates GATE_CELLS=$(CURDIR)/$(GATE_CELLS) \
	  $(LAYOUT_RUN) flow/macro_gating.tcl > $(GATING_DIR)/gates.log 2>&1 || { tail -20 $(GATING_DIR)/gates.log; exit 1; }
	@grep -E '^(clock gates|enable formed|nets rerouted|routing markers|macro clock arrival|worst slack|tns)' $(GATING_DIR)/gates.log
	$(LAYOUT_ENV) SDC_SHIFT=$(CURDIR)/$(SHIFT_SDC) IN_DB=$(CURDIR)/$(GATING_DIR)/gates/pmi_engine.odb OUT_DIR=$(CURDIR)/$(GATING_DIR)/shift \
	  SDC_ECO=$(CURDIR)/$(SHIFT_SDC) ECO_MODE=shift \
	  $(LAYOUT_RUN) flow/eco.tcl > $(GATING_DIR)/eco_shift.log 2>&1 || { tail -20 $(GATING_DIR)/eco_shift.log; exit 1; }
	@grep -E '^(ECO|routing markers|worst slack|tns)' $(GATING_DIR)/eco_shift.log
	$(LAYOUT_ENV) SDC_SHIFT=$(CURDIR)/$(SHIFT_SDC) IN_DB=$(CURDIR)/$(GATING_DIR)/shift/pmi_engine.odb OUT_DIR=$(CURDIR)/$(GATING_DIR) \
	  SDC_ECO=$(CURDIR)/$(FUNC_SDC) ECO_MODE=func \
	  $(LAYOUT_RUN) flow/eco.tcl > $(GATING_DIR)/eco_func.log 2>&1 || { tail -20 $(GATING_DIR)/eco_func.log; exit 1; }
	@grep -E '^(ECO|routing markers|worst slack|tns)' $(GATING_DIR)/eco_func.log
	cp $(GATING_DIR)/pmi_engine.def $(GATING_DIR)/pmi_engine.v $(GATING_DIR)/pmi_engine_*.sdc $(GATING_DIR)/pmi_engine_*.spef $(FINAL_DIR)/
	cp $(GATING_DIR)/pmi_engine.odb $(FINAL_DIR)/pmi_engine.odb

# Spare cell clusters on the grade's macro clock gating layout (VARIANT=spare), sited by a cover of the
# registers on the gating layout's maps of free sites and routed wires
.PHONY: spare spare_maps
spare: $(SPARE_DB)
SPARE_MAPS := $(SPARE_BUILD)/maps
SPARE_TILES := $(SPARE_MAPS)/tiles.csv
SPARE_REACH := 25
SPARE_MARGIN := 6.5
SPARE_STALL_KEEPOUT := 1.5
SPARE_FULL := 0.6
GATE_FINAL := $(GATE_BUILD)/final
spare_maps: $(SPARE_TILES)

$(SPARE_MAPS)/inputs.sha: $(GATING_DB) FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(SPARE_FULL) -- scripts/layout_maps.py $(GATE_FINAL)/pmi_engine.def $(REGFILE_LEF)

$(SPARE_TILES): $(SPARE_MAPS)/inputs.sha
	python3 scripts/layout_maps.py --def $(GATE_FINAL)/pmi_engine.def --lef-dir $(PLATFORM_DIR)/lef --macro-lef $(REGFILE_LEF) \
	  --full-threshold $(SPARE_FULL) --csv $@ --png $(SPARE_MAPS)/map --summary $(SPARE_MAPS)/summary.txt \
	  > $(SPARE_MAPS)/maps.log 2>&1 || { tail -20 $(SPARE_MAPS)/maps.log; exit 1; }
	@cat $(SPARE_MAPS)/maps.log

$(SPARE_DIR)/inputs.sha: $(GATING_DB) $(SPARE_TILES) $(FLOW_SEQ) FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(NUM_THREADS) $(SPARE_REACH) $(SPARE_MARGIN) $(SPARE_STALL_KEEPOUT) -- $(FLOW_COMMON) flow/spare.tcl flow/reroute.tcl flow/write_views.tcl \
	  scripts/spare_cover.py $(FUNC_SDC) $(SHIFT_SDC) $(GATE_FINAL)/pmi_engine.def $(SPARE_TILES)

$(SPARE_DB): $(SPARE_DIR)/inputs.sha
	@echo "spare cells"
	@mkdir -p $(FINAL_DIR)
	$(LAYOUT_ENV) SDC_SHIFT=$(CURDIR)/$(SHIFT_SDC) IN_DB=$(CURDIR)/$(GATE_FINAL)/pmi_engine.odb OUT_DIR=$(CURDIR)/$(SPARE_DIR) \
	  SPARE_TILES=$(CURDIR)/$(SPARE_TILES) SPARE_REACH=$(SPARE_REACH) SPARE_MARGIN=$(SPARE_MARGIN) SPARE_STALL_KEEPOUT=$(SPARE_STALL_KEEPOUT) \
	  $(LAYOUT_RUN) flow/spare.tcl > $(SPARE_DIR)/spare.log 2>&1 || { tail -20 $(SPARE_DIR)/spare.log; exit 1; }
	@grep -E '^(registers|spare|stall keep-out|control area|nets routed|routing markers|worst slack|tns)' $(SPARE_DIR)/spare.log
	cp $(SPARE_DIR)/pmi_engine.def $(SPARE_DIR)/pmi_engine.v $(SPARE_DIR)/pmi_engine_*.sdc $(SPARE_DIR)/pmi_engine_*.spef $(FINAL_DIR)/
	cp $(SPARE_DIR)/pmi_engine.odb $(FINAL_DIR)/pmi_engine.odb

# Picture of the spare layout and the integration notes' table of its clusters (RUN names the run)
.PHONY: spare_image spare_table
SPARE_LEFS = --lef-dir $(PLATFORM_DIR)/lef --macro-lef $(REGFILE_LEF)
spare_image: $(SPARE_DB)
	python3 scripts/spare_image.py $(SPARE_BUILD)/final/pmi_engine.def --grade $(GRADE) $(SPARE_LEFS) \
	  --png $(SPARE_BUILD)/final/pmi_engine_spares.png

spare_table: $(SPARE_DB)
	python3 scripts/spare_table.py $(SPARE_BUILD)/final/pmi_engine.def --grade $(GRADE) --run "$(RUN)" $(SPARE_LEFS) \
	  --out $(SPARE_BUILD)/final/spare_table.inc

# Workload power of the spare layout before its sign-off: the gating layout's measured figures and the
# leakage of the clusters that the spare stage placed
.PHONY: spare_power
SPARE_LIBS := $(addprefix $(PLATFORM_DIR)/lib/NLDM/,asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz \
  asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz) $(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
spare_power: $(SPARE_DB) $(SPARE_LIBS)
	python3 scripts/spare_power.py --clusters $$(wc -l < $(SPARE_DIR)/clusters.txt) --config $(RELEASED_NAME)_eco \
	  --run $(BUILD)/signoff/$(RELEASED_NAME)_eco $(addprefix --lib ,$(SPARE_LIBS))

# Hand-off views, from the final layout alone, so that sign-off's rebuilt check finds them: LEF abstract,
# Liberty at each corner (one corner a session), the SDC of both modes and the north-edge pins. They rest
# on parasitics extracted as sign-off extracts them, which the router's own extraction does not match.
HANDOFF_DIR := $(LAYOUT_BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_SPEF := $(HANDOFF_WORK)/pmi_engine.spef
HANDOFF_SEQ := $(foreach tag,SS TT FF,$(foreach vt,LVT SLVT,$(HANDOFF_DIR)/lib/asap7sc7p5t_SEQ_$(vt)_$(tag)_nldm_220123.lib))
HANDOFF_MODES := func shift
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/pmi_engine_$(mode)_$(corner).sdc))
HANDOFF_NETLIST := $(HANDOFF_WORK)/pmi_engine.v
LIBERTY_DIR := $(HANDOFF_WORK)/liberty
LIBERTY_SESSIONS := apb_clk core_clk other
LIBERTY_STEP := 100
# One arc session for each load index of scripts/liberty_grid.tcl
LIBERTY_LOAD_COUNT := $(words $(shell sed -n 's/^set loads {\(.*\)}$$/\1/p' scripts/liberty_grid.tcl))
LIBERTY_LOADS := $(shell seq 0 $$(($(LIBERTY_LOAD_COUNT) - 1)))
LIBERTY_ARCS = $(foreach session,$(LIBERTY_SESSIONS),$(foreach load,$(LIBERTY_LOADS),$(LIBERTY_DIR)/arcs_$(1)-$(2)-$(session)-$(load).tsv))
LIBERTY_WRITE = --arcs $(call LIBERTY_ARCS,$(1),$(2)) --widths $(LIBERTY_DIR)/widths_$(1)-$(2).tsv --mode $(1) --corner-lib $(HANDOFF_DIR)/lib/asap7sc7p5t_SEQ_LVT_$(call CORNER_TAG,$(2))_nldm_220123.lib \
  --lef $(HANDOFF_DIR)/pmi_engine.lef --netlist $(HANDOFF_NETLIST)
CORNER_TAG = $(if $(filter slow,$(1)),SS,$(if $(filter typ,$(1)),TT,FF))
VIEW_NAME = $(if $(filter func,$(1)),pmi_engine_$(2),pmi_engine_$(1)_$(2))
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(call VIEW_NAME,$(mode),$(corner)).lib))
# OpenSTA on one thread, so that sessions side by side share the cores
STA_ONE = sta -no_splash -threads 1 -exit
HANDOFF_ENV = FLOW_DIR=$(CURDIR)/flow MACRO_LEF_DIR=$(CURDIR)/$(MACRO_LEF_DIR) LAYOUT_DEF=$(CURDIR)/$(FINAL_DEF)
OPENROAD_RUN = openroad -no_splash -no_init -threads $(NUM_THREADS) -exit
OPENROAD_ONE = openroad -no_splash -no_init -threads 1 -exit
VIEW_FILES := pmi_engine.lef $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call VIEW_NAME,$(mode),$(corner)).lib)) \
  $(notdir $(HANDOFF_SDCS)) pmi_engine_north_pins.txt

.PHONY: handoff_views views check_views handoff check_handoff
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc_$(mode)_$(corner).sha))

handoff_views: $(HANDOFF_DIR)/pmi_engine.lef $(HANDOFF_SDCS) $(HANDOFF_LIBS)

# The six SDC sessions are independent; make signoff runs them side by side
.PHONY: handoff_sdcs
handoff_sdcs: $(HANDOFF_SDCS)

# Sequential views whose clock gates pass a held-open clock
$(HANDOFF_DIR)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/icg_liberty.py
	@mkdir -p $(@D)
	python3 scripts/icg_liberty.py $< $@

# The final netlist without its tap cells, which have no timing view
$(HANDOFF_NETLIST): $(FINAL_GDS)
	@mkdir -p $(@D)
	grep -v '^ *TAPCELL_ASAP7_75t_L [A-Za-z0-9_]* ();$$' $(FINAL_DIR)/pmi_engine.v > $@

# Parasitics
$(HANDOFF_WORK)/extract.sha: $(FINAL_GDS) FORCE
	@scripts/stamp.sh $@ -- flow/settings.tcl scripts/handoff_extract.tcl scripts/handoff_libs.tcl $(FINAL_DEF) $(REGFILE_LEF)

$(HANDOFF_SPEF): $(HANDOFF_WORK)/extract.sha
	@echo "hand-off parasitics"
	$(HANDOFF_ENV) SPEF=$(CURDIR)/$@ $(OPENROAD_RUN) scripts/handoff_extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/extract.log; exit 1; }

# SDC of each mode and corner with its budgets references named (stem MODE_CORNER)
$(HANDOFF_WORK)/sdc_%.sha: $(HANDOFF_SPEF) $(HANDOFF_SEQ) FORCE
	@scripts/stamp.sh $@ -- flow/settings.tcl scripts/handoff_sdc.tcl scripts/handoff_libs.tcl \
	  constraints/pmi_engine_$(firstword $(subst _, ,$*)).sdc $(HANDOFF_SPEF) $(HANDOFF_SEQ)

$(HANDOFF_DIR)/pmi_engine_%.sdc: $(HANDOFF_WORK)/sdc_%.sha
	@echo "hand-off SDC, $*"
	$(HANDOFF_ENV) SPEF=$(CURDIR)/$(HANDOFF_SPEF) LIB_DIR=$(CURDIR)/$(HANDOFF_DIR)/lib \
	  SDC=$(CURDIR)/constraints/pmi_engine_$(firstword $(subst _, ,$*)).sdc CORNER=$(lastword $(subst _, ,$*)) \
	  OUT=$(CURDIR)/$@ $(OPENROAD_RUN) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
	@grep '^reference of' $(HANDOFF_WORK)/sdc_$*.log

# Liberty views of both modes at each corner, from the port timing of the routed netlist in OpenSTA with the mode's
# hand-off SDC at that corner (scripts/liberty_arcs.tcl, one session for each clock and one for the rest at each
# output load, run side by side; stem MODE-CORNER-SESSION-LOAD). scripts/write_liberty.py writes each arc so that a top which reads the view with the
# same SDC gets the netlist's slack, from two probe views timed on such a top (scripts/liberty_probe.tcl).
# The input slews that each SDC's drivers give on the netlist (stem MODE_CORNER)
$(LIBERTY_DIR)/drive_%.sha: $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_SDCS) $(HANDOFF_SEQ) FORCE
	@scripts/stamp.sh $@ -- flow/settings.tcl scripts/handoff_timing.tcl scripts/handoff_libs.tcl $(HANDOFF_NETLIST) $(HANDOFF_SPEF) \
	  $(HANDOFF_DIR)/pmi_engine_$*.sdc $(HANDOFF_SEQ)

$(LIBERTY_DIR)/drive_%.slews: $(LIBERTY_DIR)/drive_%.sha
	FLOW_DIR=$(CURDIR)/flow HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) NETLIST=$(CURDIR)/$(HANDOFF_NETLIST) SPEF=$(CURDIR)/$(HANDOFF_SPEF) \
	  MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) OUT=$(CURDIR)/$(LIBERTY_DIR)/drive_$*.tsv \
	  $(STA_ONE) scripts/handoff_timing.tcl > $(LIBERTY_DIR)/drive_$*.log 2>&1 || { tail -20 $(LIBERTY_DIR)/drive_$*.log; exit 1; }

$(LIBERTY_DIR)/arcs_%.sha: $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_SDCS) $(HANDOFF_SEQ) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(LIBERTY_DIR)/drive_$(mode)_$(corner).slews)) FORCE
	@scripts/stamp.sh $@ -- flow/settings.tcl scripts/liberty_arcs.tcl scripts/liberty_grid.tcl scripts/handoff_libs.tcl $(HANDOFF_NETLIST) $(HANDOFF_SPEF) \
	  $(HANDOFF_DIR)/pmi_engine_$(word 1,$(subst -, ,$*))_$(word 2,$(subst -, ,$*)).sdc $(HANDOFF_SEQ) \
	  $(LIBERTY_DIR)/drive_$(word 1,$(subst -, ,$*))_$(word 2,$(subst -, ,$*)).slews

$(LIBERTY_DIR)/arcs_%.tsv: $(LIBERTY_DIR)/arcs_%.sha
	@echo "Liberty arcs, $*"
	FLOW_DIR=$(CURDIR)/flow LIB_DIR=$(CURDIR)/$(HANDOFF_DIR)/lib NETLIST=$(CURDIR)/$(HANDOFF_NETLIST) SPEF=$(CURDIR)/$(HANDOFF_SPEF) \
	  SDC=$(CURDIR)/$(HANDOFF_DIR)/pmi_engine_$(word 1,$(subst -, ,$*))_$(word 2,$(subst -, ,$*)).sdc \
	  SLEWS=$(CURDIR)/$(LIBERTY_DIR)/drive_$(word 1,$(subst -, ,$*))_$(word 2,$(subst -, ,$*)).slews \
	  CORNER=$(word 2,$(subst -, ,$*)) ARCS=$(word 3,$(subst -, ,$*)) LOAD=$(word 4,$(subst -, ,$*)) OUT=$(CURDIR)/$@.part \
	  $(STA_ONE) scripts/liberty_arcs.tcl > $(LIBERTY_DIR)/arcs_$*.log 2>&1 || { tail -20 $(LIBERTY_DIR)/arcs_$*.log; exit 1; }
	mv $@.part $@

# The clock pins' pulse-width slack at the drivers' slews and over the tables' slews, one edge at a time (stem MODE-CORNER)
$(LIBERTY_DIR)/widths_%.sha: $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_SDCS) $(HANDOFF_SEQ) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(LIBERTY_DIR)/drive_$(mode)_$(corner).slews)) FORCE
	@scripts/stamp.sh $@ -- flow/settings.tcl scripts/liberty_widths.tcl scripts/liberty_grid.tcl scripts/pulse_width.tcl scripts/handoff_libs.tcl \
	  $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_DIR)/pmi_engine_$(subst -,_,$*).sdc $(HANDOFF_SEQ) $(LIBERTY_DIR)/drive_$(subst -,_,$*).slews

$(LIBERTY_DIR)/widths_%.tsv: $(LIBERTY_DIR)/widths_%.sha
	@echo "Liberty pulse widths, $*"
	FLOW_DIR=$(CURDIR)/flow LIB_DIR=$(CURDIR)/$(HANDOFF_DIR)/lib NETLIST=$(CURDIR)/$(HANDOFF_NETLIST) SPEF=$(CURDIR)/$(HANDOFF_SPEF) \
	  SDC=$(CURDIR)/$(HANDOFF_DIR)/pmi_engine_$(subst -,_,$*).sdc SLEWS=$(CURDIR)/$(LIBERTY_DIR)/drive_$(subst -,_,$*).slews \
	  CORNER=$(lastword $(subst -, ,$*)) OUT=$(CURDIR)/$@.part \
	  $(STA_ONE) scripts/liberty_widths.tcl > $(LIBERTY_DIR)/widths_$*.log 2>&1 || { tail -20 $(LIBERTY_DIR)/widths_$*.log; exit 1; }
	mv $@.part $@

define LIBERTY_VIEW
$(LIBERTY_DIR)/view_$(1)-$(2).sha: $(call LIBERTY_ARCS,$(1),$(2)) $(LIBERTY_DIR)/widths_$(1)-$(2).tsv $(HANDOFF_DIR)/pmi_engine.lef FORCE
	@scripts/stamp.sh $$@ -- flow/settings.tcl scripts/write_liberty.py scripts/liberty_probe.tcl scripts/handoff_libs.tcl \
	  $(call LIBERTY_ARCS,$(1),$(2)) $(LIBERTY_DIR)/widths_$(1)-$(2).tsv $(HANDOFF_DIR)/pmi_engine.lef $(HANDOFF_NETLIST) \
	  $(HANDOFF_DIR)/pmi_engine_$(1)_$(2).sdc

$(HANDOFF_DIR)/$(call VIEW_NAME,$(1),$(2)).lib: $(LIBERTY_DIR)/view_$(1)-$(2).sha
	@echo "Liberty view, $(1) at $(2)"
	for step in 0 $(LIBERTY_STEP); do \
	  python3 scripts/write_liberty.py probe --value $$$$step --name probe_$$$$step $(call LIBERTY_WRITE,$(1),$(2)) \
	    --out $(LIBERTY_DIR)/probe_$(1)-$(2)_$$$$step.lib || exit 1; \
	  ( FLOW_DIR=$(CURDIR)/flow LIB_DIR=$(CURDIR)/$(HANDOFF_DIR)/lib NETLIST=$(CURDIR)/$(HANDOFF_NETLIST) \
	      MODEL=$(CURDIR)/$(LIBERTY_DIR)/probe_$(1)-$(2)_$$$$step.lib SDC=$(CURDIR)/$(HANDOFF_DIR)/pmi_engine_$(1)_$(2).sdc CORNER=$(2) \
	      OUT=$(CURDIR)/$(LIBERTY_DIR)/probe_$(1)-$(2)_$$$$step.tsv $(STA_ONE) scripts/liberty_probe.tcl \
	      > $(LIBERTY_DIR)/probe_$(1)-$(2)_$$$$step.log 2>&1 || { tail -20 $(LIBERTY_DIR)/probe_$(1)-$(2)_$$$$step.log; exit 1; } ) & \
	done; status=0; for job in $$$$(jobs -p); do wait $$$$job || status=1; done; exit $$$$status
	python3 scripts/write_liberty.py view --name $(call VIEW_NAME,$(1),$(2)) $(call LIBERTY_WRITE,$(1),$(2)) \
	  --probe $(LIBERTY_DIR)/probe_$(1)-$(2)_0.tsv $(LIBERTY_DIR)/probe_$(1)-$(2)_$(LIBERTY_STEP).tsv --step $(LIBERTY_STEP) --out $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call LIBERTY_VIEW,$(mode),$(corner)))))
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(LIBERTY_DIR)/view_$(mode)-$(corner).sha \
  $(foreach session,$(LIBERTY_SESSIONS),$(foreach load,$(LIBERTY_LOADS),$(LIBERTY_DIR)/arcs_$(mode)-$(corner)-$(session)-$(load).sha \
  $(LIBERTY_DIR)/arcs_$(mode)-$(corner)-$(session)-$(load).tsv)) $(LIBERTY_DIR)/drive_$(mode)_$(corner).sha \
  $(LIBERTY_DIR)/drive_$(mode)_$(corner).slews $(LIBERTY_DIR)/widths_$(mode)-$(corner).sha $(LIBERTY_DIR)/widths_$(mode)-$(corner).tsv))

# LEF abstract and north pins, in one session, and the clock pins' slew at TT
$(HANDOFF_WORK)/views.sha: $(FINAL_GDS) $(FLOW_SEQ) FORCE
	@scripts/stamp.sh $@ -- $(FLOW_COMMON) flow/handoff.tcl flow/clock_report.tcl $(FINAL_DB) $(HANDOFF_SPEF)

$(HANDOFF_DIR)/pmi_engine.lef: $(HANDOFF_WORK)/views.sha
	@echo "hand-off abstract"
	$(LAYOUT_ENV) LAYOUT_CORNERS=slow IN_DB=$(CURDIR)/$(FINAL_DB) OUT_DIR=$(CURDIR)/$(HANDOFF_DIR) \
	  $(LAYOUT_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	$(LAYOUT_ENV) LAYOUT_CORNERS=typ IN_DB=$(CURDIR)/$(FINAL_DB) SPEF=$(CURDIR)/$(HANDOFF_SPEF) \
	  $(LAYOUT_RUN) flow/clock_report.tcl > $(HANDOFF_WORK)/clocks_typ.log 2>&1 || { tail -20 $(HANDOFF_WORK)/clocks_typ.log; exit 1; }
	@grep '^clock pin slew' $(HANDOFF_WORK)/clocks_typ.log

# Committed copies of the views, and their check against the pin plan and the netlist's ports
# Each grade hands off its spare layout's views; the base and gating layouts have none of their own
VIEWS_DIR ?= $(if $(filter spare,$(VARIANT)),$(if $(filter 1125,$(GRADE)),views,views/$(GRADE)))

views: handoff_views
	@test -n "$(VIEWS_DIR)" || { echo "the hand-off views are the spare layout's: make VARIANT=spare views" >&2; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(HANDOFF_DIR)/,$(VIEW_FILES)) $(VIEWS_DIR)/

check_views:
	@test -n "$(VIEWS_DIR)" || { echo "the hand-off views are the spare layout's: make VARIANT=spare check_views" >&2; exit 1; }
	python3 scripts/check_views.py --views $(VIEWS_DIR) --netlist $(FINAL_DIR)/pmi_engine.v --flow flow

# The whole hand-off, after the sign-off run: the views, the GDS, and the netlist and parasitics that
# sign-off timed, each corner's SPEF under the views' corner name
SIGNOFF_RUN ?= $(BUILD)/signoff/$(NAME)

handoff: handoff_views $(HANDOFF_SEQ)
	python3 scripts/collect_handoff.py --signoff $(SIGNOFF_RUN) --def $(FINAL_DEF) --gds $(FINAL_GDS) --spef $(HANDOFF_SPEF) \
	  --out $(HANDOFF_DIR)

# Timing of the hand-off as an integrator reads it, one mode and corner a session, against the sign-off
# run: the netlist with each corner's SDC, and the port arcs of the Liberty views against the netlist's
# own port timing, at the SDC's input slews and loads and at one slew and load between the tables' indices
HANDOFF_TIMING_DIR := $(HANDOFF_WORK)/timing
HANDOFF_PORT_POINTS := sdc between
HANDOFF_PORT_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach view,netlist liberty,$(foreach point,$(HANDOFF_PORT_POINTS),$(mode):$(corner):$(view):$(point)))))
STA_RUN = sta -no_splash -exit

check_handoff: handoff
	@mkdir -p $(HANDOFF_TIMING_DIR)
	rm -f $(HANDOFF_TIMING_DIR)/*.tsv $(HANDOFF_TIMING_DIR)/*.slews $(HANDOFF_TIMING_DIR)/*.refs
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  name=$${mode}_$$corner; echo "hand-off timing, $$mode at $$corner"; \
	  ( FLOW_DIR=$(CURDIR)/flow HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) NETLIST=$(CURDIR)/$(HANDOFF_DIR)/pmi_engine.v \
	      SPEF=$(CURDIR)/$(HANDOFF_DIR)/pmi_engine_$$corner.spef MODE=$$mode CORNER=$$corner OUT=$(CURDIR)/$(HANDOFF_TIMING_DIR)/$$name.tsv \
	      $(STA_ONE) scripts/handoff_timing.tcl > $(HANDOFF_TIMING_DIR)/$$name.log 2>&1 \
	    || { rm -f $(HANDOFF_TIMING_DIR)/$$name.tsv; tail -20 $(HANDOFF_TIMING_DIR)/$$name.log; exit 1; } ) & \
	done; done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status
	$(MAKE) --no-print-directory handoff_port_runs HANDOFF_PORT_DIR=$(HANDOFF_TIMING_DIR) HANDOFF_PORT_NETLIST=$(CURDIR)/$(HANDOFF_DIR)/pmi_engine.v \
	  HANDOFF_PORT_RUNS="$(HANDOFF_PORT_RUNS)"
	status=0; \
	python3 scripts/compare_slack.py --signoff $(SIGNOFF_RUN) --report --timing $(HANDOFF_TIMING_DIR) \
	  > $(HANDOFF_TIMING_DIR)/compare_slack.txt || status=1; cat $(HANDOFF_TIMING_DIR)/compare_slack.txt; \
	python3 scripts/compare_ports.py --timing $(HANDOFF_TIMING_DIR) > $(HANDOFF_TIMING_DIR)/compare_ports.txt || status=1; \
	  grep -E '^(worst|table|width|FAIL|PASS)' $(HANDOFF_TIMING_DIR)/compare_ports.txt; exit $$status

# Port sessions side by side (HANDOFF_PORT_RUNS of MODE:CORNER:VIEW:POINT into HANDOFF_PORT_DIR); the input slews
# come from the folder's MODE_CORNER.slews, and NETLIST and SPEF from HANDOFF_PORT_NETLIST and HANDOFF_PORT_SPEF
# where they are set. HANDOFF_PORT_JOBS caps the sessions that run at once (all of them unless set).
HANDOFF_PORT_JOBS ?= $(words $(HANDOFF_PORT_RUNS))
.PHONY: handoff_port_runs
handoff_port_runs:
	status=0; running=0; for run in $(HANDOFF_PORT_RUNS); do IFS=: read mode corner view point <<< "$$run"; \
	  name=ports_$${mode}_$${corner}_$${view}_$$point; echo "hand-off port timing, $$mode at $$corner, $$view, $$point"; \
	  ( FLOW_DIR=$(CURDIR)/flow HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) MODE=$$mode CORNER=$$corner VIEW=$$view POINT=$$point \
	      $(if $(HANDOFF_PORT_NETLIST),NETLIST=$(HANDOFF_PORT_NETLIST)) $(if $(HANDOFF_PORT_SPEF),SPEF=$(HANDOFF_PORT_SPEF)) \
	      SLEWS=$(HANDOFF_PORT_DIR)/$${mode}_$$corner.slews OUT=$(HANDOFF_PORT_DIR)/$$name.tsv \
	      $(STA_ONE) scripts/handoff_ports.tcl > $(HANDOFF_PORT_DIR)/$$name.log 2>&1 \
	    || { rm -f $(HANDOFF_PORT_DIR)/$$name.tsv; tail -20 $(HANDOFF_PORT_DIR)/$$name.log; exit 1; } ) & running=$$((running + 1)); \
	  if [ $$running -ge $(HANDOFF_PORT_JOBS) ]; then wait -n || status=1; running=$$((running - 1)); fi; \
	done; while [ $$running -gt 0 ]; do wait -n || status=1; running=$$((running - 1)); done; exit $$status

# The hand-off SDC of one mode at one corner against the mode's own constraints, both timed on the final
# netlist (without its tap cells, which have no timing view) and the hand-off parasitics in one-corner sessions
# of OpenROAD, where the constraints take their budget references as in sign-off, with no sign-off run needed; the fault of a swapped reference register runs it. check_handoff_view then times
# the mode's Liberty view at that corner against the same netlist at the SDC's slews and loads; the fault of a
# moved arc runs it.
HANDOFF_CHECK_MODE ?= func
HANDOFF_CHECK_CORNER ?= slow
HANDOFF_ONE_DIR := $(HANDOFF_TIMING_DIR)/one
.PHONY: check_handoff_sdc check_handoff_view handoff_one
check_handoff_sdc: handoff_one
	tag=$$(case $(HANDOFF_CHECK_CORNER) in slow) echo SS;; typ) echo TT;; fast) echo FF;; esac); \
	python3 scripts/compare_slack.py --against $(HANDOFF_ONE_DIR)/constraints --timing $(HANDOFF_ONE_DIR)/handoff \
	  --modes $(HANDOFF_CHECK_MODE) --corners $$tag

check_handoff_view: handoff_one
	rm -f $(HANDOFF_ONE_DIR)/handoff/ports_*.tsv
	$(MAKE) --no-print-directory handoff_port_runs HANDOFF_PORT_DIR=$(CURDIR)/$(HANDOFF_ONE_DIR)/handoff \
	  HANDOFF_PORT_NETLIST=$(CURDIR)/$(HANDOFF_NETLIST) HANDOFF_PORT_SPEF=$(CURDIR)/$(HANDOFF_SPEF) \
	  HANDOFF_PORT_RUNS="$(foreach view,netlist liberty,$(HANDOFF_CHECK_MODE):$(HANDOFF_CHECK_CORNER):$(view):sdc)"
	python3 scripts/compare_ports.py --timing $(HANDOFF_ONE_DIR)/handoff --modes $(HANDOFF_CHECK_MODE) \
	  --corners $(HANDOFF_CHECK_CORNER) --points sdc

handoff_one:
	@mkdir -p $(HANDOFF_ONE_DIR)/handoff $(HANDOFF_ONE_DIR)/constraints
	rm -f $(HANDOFF_ONE_DIR)/*/*.tsv
	grep -v '^ *TAPCELL_ASAP7_75t_L [A-Za-z0-9_]* ();$$' $(FINAL_DIR)/pmi_engine.v > $(HANDOFF_ONE_DIR)/pmi_engine.v
	name=$(HANDOFF_CHECK_MODE)_$(HANDOFF_CHECK_CORNER); \
	for side in handoff constraints; do \
	  ( if [ $$side = constraints ]; then export CONSTRAINTS=$(CURDIR)/constraints/pmi_engine_$(HANDOFF_CHECK_MODE).sdc; fi; \
	    FLOW_DIR=$(CURDIR)/flow HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) NETLIST=$(CURDIR)/$(HANDOFF_ONE_DIR)/pmi_engine.v \
	      SPEF=$(CURDIR)/$(HANDOFF_SPEF) MODE=$(HANDOFF_CHECK_MODE) CORNER=$(HANDOFF_CHECK_CORNER) MACRO_LEF_DIR=$(CURDIR)/$(MACRO_LEF_DIR) \
	      OUT=$(CURDIR)/$(HANDOFF_ONE_DIR)/$$side/$$name.tsv \
	      $(OPENROAD_ONE) scripts/handoff_timing_db.tcl > $(HANDOFF_ONE_DIR)/$$side/$$name.log 2>&1 \
	    || { rm -f $(HANDOFF_ONE_DIR)/$$side/$$name.tsv; tail -20 $(HANDOFF_ONE_DIR)/$$side/$$name.log; exit 1; } ) & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status

# Picture of the routed design
image_final: $(FINAL_DIR)/pmi_engine.png

$(FINAL_DIR)/pmi_engine.png: $(FINAL_GDS) scripts/routed_image.tcl
	LAYOUT_DEF=$(CURDIR)/$(FINAL_DEF) IMAGE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/routed_image.tcl > $(FINAL_DIR)/image.log 2>&1
	@test -s $@ && test $$(stat -c %s $@) -lt 300000 || { echo "picture missing or over 300 KB" >&2; exit 1; }

# Everything from RTL to the ECO's GDS and the hand-off views
signoff_layout: $(ECO_DB) $(FINAL_GDS) handoff_views image_final
