# Testbench cases from the reference model

PYTHON ?= python3

.PHONY: cases
cases:
	$(PYTHON) model/make_cases.py
