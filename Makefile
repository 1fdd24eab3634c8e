# =============================================================================
# Makefile : build, simulation, layout and sign-off of lbm_engine
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
THREADS     ?= 8
BUILD       ?= build
PYTHON      ?= python3

.DEFAULT_GOAL := help

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include model/murphi/model.mk

# =============================================================================
# Reference model and cases
# =============================================================================

.PHONY: model-test cases cases-check
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# The committed cases must equal what the generator writes now.
cases-check:
	rm -rf $(BUILD)/cases-check
	mkdir -p $(BUILD)/cases-check
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases-check
	diff -r tests/cases $(BUILD)/cases-check

# =============================================================================
# Sign-off
# =============================================================================

.PHONY: signoff-function signoff
signoff-function:
	signoff run signoff/lbm_engine.toml --only lock,design,bench,mutants --out $(BUILD)/signoff-function

signoff:
	signoff run signoff/lbm_engine.toml -j $(THREADS)

.PHONY: help
help:
	@echo "targets: model-test cases cases-check bench sim-x model synth floorplan place picture check-floorplan early signoff-function signoff ci"
