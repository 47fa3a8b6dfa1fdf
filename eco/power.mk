# Macro clock power before the gating ECO, and its prediction

POWER_DIR ?= $(BUILD)/power
RELEASED_SIGNOFF ?= $(BUILD)/signoff/$(RELEASED_NAME)
CORE_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(GRADE_DESIGN)"))["clocks"][0]["period_ns"])')
MACRO_CLOCK_MONITOR := tests/power/pmi_macro_clock_count.sv

.PHONY: macro_clock_counts macro_clock_power

# The workload run as the power check runs it, with a count at every macro clock pin
macro_clock_counts: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory sim TEST=workload SIM_ARGS=+period_ns=$(CORE_PERIOD_NS) SIM_DIR=$(POWER_DIR) \
	  BENCH_FILES="$(BENCH_FILES) $(MACRO_CLOCK_MONITOR)"
	@grep -c '^MACRO_CLOCK ' $(POWER_DIR)/workload.log

macro_clock_power: macro_clock_counts
	python3 scripts/macro_clock_power.py --counts $(POWER_DIR)/workload.log --run $(RELEASED_SIGNOFF) \
	  --period-ns $(CORE_PERIOD_NS) --limits signoff/$(RELEASED_NAME).limits.toml \
	  | tee $(POWER_DIR)/macro_clock_power.txt; exit $${PIPESTATUS[0]}
