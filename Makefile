# =============================================================================
# Makefile : build, simulation, layout and sign-off of lbm_engine
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
THREADS     ?= 8
BUILD       ?= build
PYTHON      ?= python3

# A derivative layout of the same netlist (VARIANT=compact) takes its
# outline, macro arrangement and spare places from flow/variants/, and
# builds under build/VARIANT with sign-off configurations of its own name.
VARIANT       ?=
DESIGN        := lbm_engine$(if $(VARIANT),_$(VARIANT))
VARIANT_BUILD := $(BUILD)$(if $(VARIANT),/$(VARIANT))
SIGNOFF_BUILD := $(BUILD)/signoff
export FLOW_VARIANT := $(VARIANT)

.DEFAULT_GOAL := help

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include tools/units.mk
include tools/lane_proof.mk
include tools/lane_forms.mk
include eco/eco.mk
include eco/metal.mk
include flow/handoff.mk
include model/murphi/model.mk
include flow/checks.mk
include tests/scan/scan.mk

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
	signoff run signoff/lbm_engine.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(BUILD)/signoff-function | tee $(BUILD)/signoff-function.log
	tail -1 $(BUILD)/signoff-function.log | grep -Eq "SIGNOFF (PARTIAL|OPEN)"

# Release 1.4: the routed layout and its leakage ECO, each signed off, the
# project's own checks on both (the SRAM path groups among them), and the hand-off views of the ECO with their
# checks, the Liberty views also against the block's own timing. A lane cell
# count above its goal, or a Liberty view off the block's own timing, passes
# only while signoff/pending lists it. The own checks run whatever the two
# verdicts, and the target fails unless both say SIGNOFF PASS. SIGNOFF_ARGS=--record renews
# runs/signoff.csv after a change that moves the main figures, and --release
# runs the release bars.
SIGNOFF_ARGS ?=

signoff: final eco
	mkdir -p $(VARIANT_BUILD)
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_ARGS) | tee $(VARIANT_BUILD)/signoff.log || true
	signoff run signoff/$(DESIGN)_vt.toml -j $(THREADS) $(SIGNOFF_ARGS) | tee $(VARIANT_BUILD)/signoff_vt.log || true
	$(MAKE) --no-print-directory sim-x
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_FINAL_NETLIST)
	$(MAKE) --no-print-directory check-vt VT_DEF=$(FLOW_FINAL_DEF)
	$(MAKE) --no-print-directory check-floorplan-routed
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_NETLIST)
	$(MAKE) --no-print-directory eco-check-vt
	$(MAKE) --no-print-directory check-floorplan-eco
	$(MAKE) --no-print-directory check-spares SPARE_CHECK_DEF=$(ECO_DEF)
	$(MAKE) --no-print-directory sram-paths
	$(MAKE) --no-print-directory sram-paths SRAM_DB=$(ECO_DB) SRAM_DIR=$(ECO_BUILD)/sram_paths \
	    SRAM_SPEF_DIR=$(SIGNOFF_BUILD)/$(DESIGN)_vt/parasitics
	$(MAKE) --no-print-directory handoff check-handoff
	$(MAKE) --no-print-directory check-liberty || grep -q '^liberty_views ' signoff/pending
	$(MAKE) --no-print-directory check-lane-cells || grep -q '^lane_cells ' signoff/pending
	tail -1 $(VARIANT_BUILD)/signoff.log | grep -Eq "SIGNOFF PASS"
	tail -1 $(VARIANT_BUILD)/signoff_vt.log | grep -Eq "SIGNOFF PASS"

# Release 1.2.1, the metal-only change on release 1.2's base, which the
# stage rebuilds from that release's commit. It is not signed off (runs 28
# and 29); its sign-off run and own checks stay for the record.
.PHONY: signoff-metal
signoff-metal: metal
	signoff run signoff/lbm_engine_metal.toml -j $(THREADS) $(SIGNOFF_ARGS) | tee $(BUILD)/signoff_metal.log || true
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(METAL_NETLIST) SCAN_REPORT=$(METAL_BUILD)/scan_chains.rpt
	$(MAKE) --no-print-directory metal-check-vt
	$(MAKE) --no-print-directory check-floorplan-metal
	tail -1 $(BUILD)/signoff_metal.log | grep -Eq "SIGNOFF PASS"

# =============================================================================
# Landing checks
# =============================================================================

# Each item runs in order and is counted; a failed item does not stop the rest.
CHECK_ITEMS ?= tools-check model-test cases-check lane-proof signoff-function sim-x place \
               check-floorplan check-spares equiv early compact-early

# The compact derivative through its first placement, with its floorplan,
# spare and early sign-off checks, timed against the aim of 20 minutes.
COMPACT_AIM_S ?= 1200

.PHONY: compact-early
compact-early:
	@start=$$(date +%s); status=0; \
	for item in place check-floorplan check-spares early; do \
	  $(MAKE) --no-print-directory VARIANT=compact THREADS=$(THREADS) $$item || { status=1; echo "FAILED: compact $$item"; }; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "compact-early: $$seconds s against the aim of $(COMPACT_AIM_S) s"; \
	exit $$status

.PHONY: check
check:
	@passed=0; failed=0; \
	for item in $(CHECK_ITEMS); do \
	  echo "=== $$item"; \
	  if $(MAKE) --no-print-directory THREADS=$(THREADS) $$item; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$item"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: help
help:
	@echo "targets: check model-test cases cases-check lane-proof bench sim-x model synth floorplan place cts route route-eco gds final picture picture-routed congestion check-floorplan check-spares check-vt cell-table scan-shift equiv early synth-units eco eco-check-vt check-floorplan-eco handoff check-handoff check-liberty check-lane-cells signoff-only signoff-function signoff signoff-metal metal-base metal metal-repair clock-skew check-spares eco-leakage-floor power-share drc-windows hold-trace hold-eco hold-error sram-paths"
