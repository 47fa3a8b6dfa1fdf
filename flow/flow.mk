# Layout stages of pmi_engine; each is redone when the content of its inputs changes

FLOOR_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
FLOORPLAN_DB := $(FLOOR_DIR)/2_floorplan.odb
PLACE_DB := $(PLACE_DIR)/3_place.odb
PLACE_DEF := $(PLACE_DIR)/3_place.def
PLACE_NETLIST := $(PLACE_DIR)/3_place.v
FUNC_SDC := constraints/pmi_engine_func.sdc
SHIFT_SDC := constraints/pmi_engine_shift.sdc
FLOW_COMMON := flow/settings.tcl flow/setup.tcl

LAYOUT_ENV = FLOW_DIR=$(CURDIR)/flow NUM_THREADS=$(NUM_THREADS) SDC_FUNC=$(CURDIR)/$(FUNC_SDC)

.PHONY: floorplan place check_floorplan image early

floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)

$(FLOOR_DIR)/inputs.sha: $(SYNTH_NETLIST) FORCE
	@scripts/stamp.sh $@ $(NUM_THREADS) -- $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	  flow/pins_north.txt flow/pdn.tcl flow/scan_swap.tcl $(FUNC_SDC) $(SYNTH_NETLIST)

$(FLOORPLAN_DB): $(FLOOR_DIR)/inputs.sha
	@echo "floorplan"
	@mkdir -p $(FLOOR_DIR)
	$(LAYOUT_ENV) NETLIST=$(CURDIR)/$(SYNTH_NETLIST) OUT_DIR=$(CURDIR)/$(FLOOR_DIR) \
	  $(LAYOUT_RUN) flow/floorplan.tcl > $(FLOOR_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOOR_DIR)/floorplan.log; exit 1; }

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DB) FORCE
	@scripts/stamp.sh $@ $(NUM_THREADS) -- $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl $(FUNC_SDC) $(FLOORPLAN_DB)

$(PLACE_DB): $(PLACE_DIR)/inputs.sha
	@echo "placement"
	@mkdir -p $(PLACE_DIR)
	$(LAYOUT_ENV) IN_DB=$(CURDIR)/$(FLOORPLAN_DB) OUT_DIR=$(CURDIR)/$(PLACE_DIR) \
	  $(LAYOUT_RUN) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	@grep -E '^(worst slack|tns)' $(PLACE_DIR)/place.log

# Floorplan and scan targets on the placed design
check_floorplan: $(PLACE_DB)
	FLOW_DIR=$(CURDIR)/flow LAYOUT_DEF=$(CURDIR)/$(PLACE_DEF) openroad -exit -no_init scripts/check_floorplan.tcl

# Small picture of the placed design
image: $(PLACE_DIR)/pmi_engine.png

$(PLACE_DIR)/pmi_engine.png: $(PLACE_DB)
	LAYOUT_DEF=$(CURDIR)/$(PLACE_DEF) IMAGE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_image.tcl > $(PLACE_DIR)/image.log 2>&1
	@test -s $@ && test $$(stat -c %s $@) -lt 300000 || { echo "picture missing or over 300 KB" >&2; exit 1; }

# Constraints and taps on the placed design, by the sign-off command
early: $(PLACE_DB)
	signoff run signoff/pmi_engine.toml --early $(PLACE_DEF) --out $(BUILD)/signoff/early
