# Patched copies of the locked RTL and testbench, their design descriptions, and the macro clock gating
# ECO's synthesis and reset check

# The register interface fix goes into every layout: alone on the locked RTL for the grade's base layout,
# and after the macro clock gating patch for the ECO. It was made on the gating copy, so on the locked RTL
# its hunks below the gating patch's lines land at an offset.
GATE_PATCH := eco/macro_clock_gating.patch
FIX_PATCH := eco/register_interface.patch
FIX_TESTS := eco/register_interface.tests
LOCKED_RTL := $(sort $(wildcard rtl/*.sv))
LOCKED_TB := $(sort $(wildcard tb/*.sv))
DESIGN_FILES = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'

FIX_RTL_DONE := $(FIX_BUILD)/patch.log
FIX_DESIGN := $(FIX_BUILD)/design.json
GATE_RTL_DIR := $(GATE_BUILD)/rtl
GATE_RTL_DONE := $(GATE_BUILD)/patch.log
GATE_DESIGN := $(GATE_BUILD)/design.json

.PHONY: fixed_rtl fixed_design gating_rtl gating_design gating_synth gating_xcheck

fixed_rtl: $(FIX_RTL_DONE)
fixed_design: $(FIX_DESIGN)
gating_rtl: $(GATE_RTL_DONE)
gating_design: $(GATE_DESIGN)

# Base copy
$(FIX_BUILD)/inputs.sha: FORCE
	@test -n "$(LOCKED_RTL)" -a -n "$(LOCKED_TB)" || { echo "fixed_rtl: no RTL in rtl/ or no testbench in tb/" >&2; exit 1; }
	@scripts/stamp.sh $@ -- scripts/patch_copy.sh $(FIX_PATCH) $(LOCKED_RTL) $(LOCKED_TB)

$(FIX_RTL_DONE): $(FIX_BUILD)/inputs.sha
	@echo "patched copy: $(FIX_PATCH)"
	scripts/patch_copy.sh --allow-offset $(FIX_BUILD) $(FIX_PATCH)

$(FIX_BUILD)/design_inputs.sha: $(FIX_RTL_DONE) $(GRADE_DESIGN) FORCE
	@scripts/stamp.sh $@ -- $(GRADE_DESIGN) scripts/eco_design.py $(FIX_TESTS) $(FIX_RTL_DONE)

$(FIX_DESIGN): $(FIX_BUILD)/design_inputs.sha
	python3 scripts/eco_design.py --rtl $(FIX_BUILD)/rtl --tb $(FIX_BUILD)/tb --tests $(FIX_TESTS) $(GRADE_DESIGN) $@

# The base layout's synthesis reads the base copy
$(BUILD)/synth/inputs.sha: $(FIX_RTL_DONE)

# Gating copy
$(GATE_BUILD)/rtl_inputs.sha: FORCE
	@test -n "$(LOCKED_RTL)" -a -n "$(LOCKED_TB)" || { echo "gating_rtl: no RTL in rtl/ or no testbench in tb/" >&2; exit 1; }
	@scripts/stamp.sh $@ -- scripts/patch_copy.sh $(GATE_PATCH) $(FIX_PATCH) $(LOCKED_RTL) $(LOCKED_TB)

$(GATE_RTL_DONE): $(GATE_BUILD)/rtl_inputs.sha
	@echo "patched copy: $(GATE_PATCH) $(FIX_PATCH)"
	scripts/patch_copy.sh $(GATE_BUILD) $(GATE_PATCH) $(FIX_PATCH)

$(GATE_BUILD)/design_inputs.sha: $(GATE_RTL_DONE) $(GRADE_DESIGN) FORCE
	@scripts/stamp.sh $@ -- $(GRADE_DESIGN) scripts/eco_design.py $(FIX_TESTS) $(GATE_RTL_DONE)

$(GATE_DESIGN): $(GATE_BUILD)/design_inputs.sha
	python3 scripts/eco_design.py --rtl $(GATE_RTL_DIR) --tb $(GATE_BUILD)/tb --tests $(FIX_TESTS) $(GRADE_DESIGN) $@

# Synthesis of the patched copy at the grade's clock, the reference of the ECO's equivalence check
gating_synth: $(GATE_DESIGN)
	$(MAKE) synth SYNTH_DIR=$(GATE_BUILD)/synth RTL_FILES="$$($(DESIGN_FILES) $(GATE_DESIGN))"

# Four-state reset check on the patched copy
gating_xcheck: $(GATE_DESIGN)
	$(MAKE) xcheck SIM_DIR=$(GATE_BUILD)/sim RTL_FILES="$$($(DESIGN_FILES) $(GATE_DESIGN))"

# No gate enable of the synthesized patch has a stall register in its cone
.PHONY: gating_enable_cone
gating_enable_cone: gating_synth
	python3 scripts/gate_enable_cone.py $(GATE_BUILD)/synth/pmi_engine.v --gates 11

# Simulation and the reset check of the base copy
sim xcheck: $(FIX_RTL_DONE)
