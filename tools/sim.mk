# Testbench runs and the reset check in Poppy, the four-state simulator

POPPY ?= poppy
SIM_DIR ?= $(BUILD)/sim
SIM_TIMESCALE := 1ns/1ps
TEST ?= workload
SIM_ARGS ?=

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
BENCH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
BENCH_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
SIM_MODELS := $(filter rtl/sim/%,$(BENCH_FILES))
XCHECK_FILES := tb/pmi_tb_pkg.sv tests/xcheck/pmi_xcheck_tb.sv

.PHONY: sim sim_all xcheck

# One run of the top-level testbench: make sim TEST=hold SIM_ARGS=+seed=1
sim:
	@mkdir -p $(SIM_DIR)
	@test -n "$(RTL_FILES)" -a -n "$(BENCH_FILES)" || { echo "sim: design.json lists no files" >&2; exit 1; }
	@printf '%s\n' $(RTL_FILES) $(BENCH_FILES) > $(SIM_DIR)/bench.f
	@echo "sim: +test=$(TEST) $(SIM_ARGS)"
	@$(POPPY) sim -f $(SIM_DIR)/bench.f --top pmi_engine_tb --timescale $(SIM_TIMESCALE) \
	  +test=$(TEST) $(SIM_ARGS) > $(SIM_DIR)/$(TEST).log 2>&1; status=$$?; \
	echo "$$(grep -c '^case .*cycles' $(SIM_DIR)/$(TEST).log) reports checked"; \
	grep -E '^(FIGURE|ERROR|BENCH)' $(SIM_DIR)/$(TEST).log | head -20; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(SIM_DIR)/$(TEST).log && ! grep -q '^BENCH FAIL' $(SIM_DIR)/$(TEST).log

# Every run of design.json, one after the other; the first failure stops the rule
sim_all:
	@$(BENCH_RUNS) | while read -r run; do \
	  test=$$(echo "$$run" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'); \
	  args=$$(echo "$$run" | sed 's/+test=[^ ]*//'); \
	  $(MAKE) --no-print-directory sim TEST=$$test SIM_ARGS="$$args" || exit 1; \
	done

# Four-state check that no control output is unknown after reset
xcheck:
	@mkdir -p $(SIM_DIR)
	@test -n "$(RTL_FILES)" || { echo "xcheck: design.json lists no files" >&2; exit 1; }
	@printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(XCHECK_FILES) > $(SIM_DIR)/xcheck.f
	@$(POPPY) sim -f $(SIM_DIR)/xcheck.f --top pmi_xcheck_tb --timescale $(SIM_TIMESCALE) \
	  > $(SIM_DIR)/xcheck.log 2>&1; status=$$?; \
	grep -E '^(ERROR|XCHECK)' $(SIM_DIR)/xcheck.log | head -12; \
	echo "xcheck: simulator exit $$status"; \
	test $$status -eq 0 && grep -q '^XCHECK PASS' $(SIM_DIR)/xcheck.log
