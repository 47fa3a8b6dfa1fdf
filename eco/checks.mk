# Checks of the macro clock gating ECO against the released layout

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

# Released layout against the ECO layout. Both dumps are made afresh, so that neither can be stale.
# CLOCK_ECO_VARS and CLOCK_ECO_DIR name another layout in place of the ECO's.
CLOCK_RELEASED_DIR = $(BUILD)/clocks
CLOCK_ECO_VARS ?= VARIANT=eco
CLOCK_ECO_DIR ?= $(GATE_BUILD)/clocks
CLOCK_COMPARE_DIR = $(GATE_BUILD)/clocks
clock_compare:
	$(MAKE) --no-print-directory clock_arrivals GRADE=1125 VARIANT=
	$(MAKE) --no-print-directory clock_arrivals $(CLOCK_ECO_VARS)
	@mkdir -p $(CLOCK_COMPARE_DIR)
	python3 scripts/compare_clock_arrivals.py --released $(CLOCK_RELEASED_DIR) --eco $(CLOCK_ECO_DIR) --pending signoff/pending \
	  > $(CLOCK_COMPARE_DIR)/clock_compare.txt; status=$$?; cat $(CLOCK_COMPARE_DIR)/clock_compare.txt; exit $$status
