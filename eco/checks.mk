# Checks of the ECO layouts against the layouts they start from

# Clock arrival of every sink of one layout (FINAL_DB of the current variant) on sign-off's parasitics,
# one corner a session
CLOCK_DIR = $(LAYOUT_BUILD)/clocks
.PHONY: clock_arrivals clock_compare
clock_arrivals: $(FLOW_SEQ)
	@mkdir -p $(CLOCK_DIR)
	@test -f $(FINAL_DB) || { echo "clock_arrivals: no layout $(FINAL_DB)" >&2; exit 1; }
	for pair in slow:SS fast:FF; do corner=$${pair%:*}; tag=$${pair#*:}; \
	  rm -f $(CLOCK_DIR)/arrivals_$$tag.tsv; \
	  test -f $(SIGNOFF_DIR)/parasitics/$$tag.spef || { echo "no sign-off parasitics at $$tag" >&2; exit 1; }; \
	  $(LAYOUT_ENV) LAYOUT_CORNERS=$$corner IN_DB=$(CURDIR)/$(FINAL_DB) \
	    SPEF=$(CURDIR)/$(SIGNOFF_DIR)/parasitics/$$tag.spef OUT=$(CURDIR)/$(CLOCK_DIR)/arrivals_$$tag.tsv \
	    $(LAYOUT_RUN) scripts/clock_arrivals.tcl > $(CLOCK_DIR)/arrivals_$$tag.log 2>&1 \
	    || { rm -f $(CLOCK_DIR)/arrivals_$$tag.tsv; tail -5 $(CLOCK_DIR)/arrivals_$$tag.log; exit 1; }; \
	  grep '^clock arrivals' $(CLOCK_DIR)/arrivals_$$tag.log; \
	done

# The layout that an ECO starts from against the ECO layout: the base layout against the gating
# layout, or the gating layout against the spare layout. Both dumps are made afresh, so that neither can be stale.
# CLOCK_ECO_VARS and CLOCK_ECO_DIR name another layout in place of the ECO's.
BASE_VARIANT = $(if $(filter spare,$(VARIANT)),eco)
BASE_BUILD = $(if $(filter spare,$(VARIANT)),$(GATE_BUILD),$(BUILD))
CLOCK_RELEASED_DIR = $(BASE_BUILD)/clocks
CLOCK_ECO_VARS ?= VARIANT=$(VARIANT)
CLOCK_ECO_DIR ?= $(LAYOUT_BUILD)/clocks
CLOCK_COMPARE_DIR = $(LAYOUT_BUILD)/clocks
CLOCK_PENDING_KEY = $(if $(filter spare,$(VARIANT)),spare_clock_arrival,macro_clock_arrival)$(if $(filter-out 1125,$(GRADE)),_$(GRADE))
clock_compare:
	$(MAKE) --no-print-directory clock_arrivals VARIANT=$(BASE_VARIANT)
	$(MAKE) --no-print-directory clock_arrivals $(CLOCK_ECO_VARS)
	@mkdir -p $(CLOCK_COMPARE_DIR)
	python3 scripts/compare_clock_arrivals.py --released $(CLOCK_RELEASED_DIR) --eco $(CLOCK_ECO_DIR) --pending signoff/pending \
	  --pending-key $(CLOCK_PENDING_KEY) $(if $(filter spare,$(VARIANT)),--unclocked 'spare_*') \
	  > $(CLOCK_COMPARE_DIR)/clock_compare.txt; status=$$?; cat $(CLOCK_COMPARE_DIR)/clock_compare.txt; exit $$status

# Slack at the macros' signal pins on sign-off's parasitics, in both modes: setup at SS and hold at FF
MACRO_PIN_DIR = $(LAYOUT_BUILD)/macro_pins
.PHONY: macro_pin_timing macro_pin_compare
macro_pin_timing: $(FLOW_SEQ)
	@mkdir -p $(MACRO_PIN_DIR)
	@test -f $(FINAL_DB) || { echo "macro_pin_timing: no layout $(FINAL_DB)" >&2; exit 1; }
	for mode in func shift; do for pair in slow:SS fast:FF; do corner=$${pair%:*}; tag=$${pair#*:}; \
	  rm -f $(MACRO_PIN_DIR)/$${mode}_$$tag.tsv; \
	  test -f $(SIGNOFF_DIR)/parasitics/$$tag.spef || { echo "no sign-off parasitics at $$tag" >&2; exit 1; }; \
	  $(LAYOUT_ENV) LAYOUT_CORNERS=$$corner IN_DB=$(CURDIR)/$(FINAL_DB) MODE=$$mode SDC=$(CURDIR)/constraints/pmi_engine_$$mode.sdc \
	    SPEF=$(CURDIR)/$(SIGNOFF_DIR)/parasitics/$$tag.spef OUT=$(CURDIR)/$(MACRO_PIN_DIR)/$${mode}_$$tag.tsv \
	    $(LAYOUT_RUN) scripts/macro_pin_timing.tcl > $(MACRO_PIN_DIR)/$${mode}_$$tag.log 2>&1 \
	    || { rm -f $(MACRO_PIN_DIR)/$${mode}_$$tag.tsv; tail -5 $(MACRO_PIN_DIR)/$${mode}_$$tag.log; exit 1; }; \
	  grep '^macro pin timing' $(MACRO_PIN_DIR)/$${mode}_$$tag.log; \
	done; done

# The start layout against the ECO layout, as for the clock arrivals. Each pin must keep the start layout's
# worst slack of the check, or its own slack there where that was smaller.
macro_pin_compare:
	$(MAKE) --no-print-directory macro_pin_timing VARIANT=$(BASE_VARIANT)
	$(MAKE) --no-print-directory macro_pin_timing VARIANT=$(VARIANT)
	python3 scripts/compare_macro_pins.py --released $(BASE_BUILD)/macro_pins --eco $(LAYOUT_BUILD)/macro_pins \
	  > $(LAYOUT_BUILD)/macro_pins/macro_pin_compare.txt; status=$$?; cat $(LAYOUT_BUILD)/macro_pins/macro_pin_compare.txt; exit $$status

# Spare clusters of the final layout: each complete, every register within 25 um of every cell of one,
# tied off and apart from the function
.PHONY: spare_check
spare_check:
	python3 scripts/check_spares.py $(FINAL_DEF) --limit $(SPARE_REACH) \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
