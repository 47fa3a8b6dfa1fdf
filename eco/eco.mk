# Macro clock gating ECO: the locked RTL patched in a copy, its design description, synthesis and reset check

GATE_PATCH := eco/macro_clock_gating.patch
GATE_RTL_DIR := $(GATE_BUILD)/rtl
GATE_RTL_DONE := $(GATE_RTL_DIR)/patch.log
GATE_DESIGN := $(GATE_BUILD)/design.json
LOCKED_RTL := $(sort $(wildcard rtl/*.sv))
DESIGN_FILES = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'

.PHONY: gating_rtl gating_design gating_synth gating_xcheck

gating_rtl: $(GATE_RTL_DONE)
gating_design: $(GATE_DESIGN)

# Patched copy
# The copy is patched in a folder of its own and moved into place only when every hunk applied
# exactly, so that a patch that is stale against the locked RTL leaves no copy behind.
$(GATE_BUILD)/rtl_inputs.sha: FORCE
	@test -n "$(LOCKED_RTL)" || { echo "gating_rtl: no RTL in rtl/" >&2; exit 1; }
	@scripts/stamp.sh $@ -- $(GATE_PATCH) $(LOCKED_RTL)

$(GATE_RTL_DONE): $(GATE_BUILD)/rtl_inputs.sha
	@echo "patched RTL: $(GATE_PATCH)"
	rm -rf $(GATE_RTL_DIR) $(GATE_BUILD)/rtl_patch
	mkdir -p $(GATE_BUILD)/rtl_patch/rtl
	cp $(LOCKED_RTL) $(GATE_BUILD)/rtl_patch/rtl/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -d $(GATE_BUILD)/rtl_patch -i $(CURDIR)/$(GATE_PATCH) > $(GATE_BUILD)/rtl_patch/patch.log 2>&1 \
	  || { cat $(GATE_BUILD)/rtl_patch/patch.log; rm -rf $(GATE_BUILD)/rtl_patch; exit 1; }
	@! grep -q -i 'offset\|fuzz' $(GATE_BUILD)/rtl_patch/patch.log \
	  || { cat $(GATE_BUILD)/rtl_patch/patch.log; echo "gating_rtl: the patch no longer fits the locked RTL" >&2; \
	       rm -rf $(GATE_BUILD)/rtl_patch; exit 1; }
	mv $(GATE_BUILD)/rtl_patch/rtl $(GATE_RTL_DIR)
	mv $(GATE_BUILD)/rtl_patch/patch.log $@
	rm -rf $(GATE_BUILD)/rtl_patch
	@sed 's/^/  /' $@

# Design description of the patched copy; the bench and its models stay as they are
$(GATE_BUILD)/design_inputs.sha: $(GATE_RTL_DONE) $(GRADE_DESIGN) FORCE
	@scripts/stamp.sh $@ -- $(GRADE_DESIGN) scripts/eco_design.py $(GATE_RTL_DONE)

$(GATE_DESIGN): $(GATE_BUILD)/design_inputs.sha
	python3 scripts/eco_design.py --rtl $(GATE_RTL_DIR) $(GRADE_DESIGN) $@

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
