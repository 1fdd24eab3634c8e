# =============================================================================
# checks.mk : project checks on the layout
# =============================================================================

VT_DEF ?= $(FLOW_BUILD)/place/$(FLOW_TOP).def

.PHONY: check-vt

# SLVT_MAX and RVT_MIN pass through to the script, RVT_MIN=35 after recovery
check-vt:
	DEF=$(VT_DEF) PLATFORM_DIR=$(PLATFORM_DIR) SLVT_MAX=$(SLVT_MAX) RVT_MIN=$(RVT_MIN) \
	    openroad -no_splash -exit flow/check_vt.tcl

# =============================================================================
# Placed cells by origin
# =============================================================================

.PHONY: cell-table
cell-table: $(FLOW_FINAL_DEF)
	$(PYTHON) flow/cell_table.py $(FLOW_FINAL_DEF)

# =============================================================================
# Floorplan check of the leakage ECO layout
# =============================================================================

.PHONY: check-floorplan-eco
check-floorplan-eco: $(ECO_DEF)
	GLOBAL_DEF=$(FLOW_BUILD)/place/$(FLOW_TOP).global.def PLACED_DEF=$(ECO_DEF) \
	    openroad -no_splash -exit flow/check_floorplan.tcl

# =============================================================================
# Collide-lane cells of the unit build
# =============================================================================

LANE_CELLS_GOAL ?= 19588

.PHONY: check-lane-cells
check-lane-cells: $(UNITS_RST)
	$(PYTHON) flow/check_lane_cells.py $(UNITS_RST) $(LANE_CELLS_GOAL)

# =============================================================================
# Clock sinks and skew at SS
# =============================================================================

CLOCK_DB     ?= $(FLOW_FINAL_DB)
CLOCK_REPORT ?= $(FLOW_BUILD)/final/clock_skew.rpt

.PHONY: clock-skew
clock-skew:
	mkdir -p $(dir $(CLOCK_REPORT))
	CLOCK_DB=$(CLOCK_DB) CLOCK_REPORT=$(CLOCK_REPORT) FLOW_CORNERS="ss SS" \
	    $(PNR_RUN) flow/clock_skew.tcl > $(CLOCK_REPORT:.rpt=.log) 2>&1 \
	    || { tail -20 $(CLOCK_REPORT:.rpt=.log); exit 1; }
	grep -E "^(clk|ring_clk)$$|^sinks " $(CLOCK_REPORT)

# Workload power of the replay count, from sign-off's per-instance power.
# POWER_COLUMN=leakage_w gives its leakage; the ECO layout's share is read
# with POWER_NETLIST=build/eco/lbm_engine.v and that layout's instance table.
POWER_INSTANCES ?= $(SIGNOFF_BUILD)/$(DESIGN)/power/instances.tsv
POWER_NETLIST   ?= $(FLOW_FINAL_NETLIST)
POWER_COLUMN    ?= total_w

.PHONY: power-share
power-share: $(POWER_NETLIST)
	$(PYTHON) flow/power_share.py $(POWER_NETLIST) $(POWER_INSTANCES) $(POWER_COLUMN)

# =============================================================================
# Grid squares of sign-off's DRC windows
# =============================================================================

DRC_WINDOWS_GDS  ?= $(FLOW_GDS)
DRC_WINDOWS_DIRS ?= $(SIGNOFF_BUILD)/$(DESIGN)/drc
DRC_WINDOWS_DEF  ?=
DRC_WINDOWS_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# DRC_WINDOWS_DEF adds what the squares left unjudged hold
.PHONY: drc-windows
drc-windows:
	$(PYTHON) flow/drc_windows.py $(DRC_WINDOWS_GDS) $(DRC_WINDOWS_DIRS) \
	    $(if $(DRC_WINDOWS_DEF),--def $(DRC_WINDOWS_DEF) --lef $(DRC_WINDOWS_LEFS))

# =============================================================================
# Hold buffers by endpoint group and cause
# =============================================================================

HOLD_DB        ?= $(FLOW_FINAL_DB)
HOLD_SIGNOFF   ?= $(SIGNOFF_BUILD)/$(DESIGN)
HOLD_SPEF_DIR  ?= $(HOLD_SIGNOFF)/parasitics
HOLD_INSTANCES ?= $(HOLD_SIGNOFF)/power/instances.tsv
HOLD_CORNERS   ?= FF SS TT
HOLD_DIR       ?= $(FLOW_BUILD)/final/hold_trace
# goals of release 1.5's closed layout: all hold buffers, and those that the
# margin rule of run 34 takes out
HOLD_BUFFERS_MAX ?= 500
HOLD_MARGIN_MAX  ?= 50

# One session per corner and mode, since the timer gives the fast corner
# wrong delays with several corners loaded.
.PHONY: hold-trace
hold-trace:
	mkdir -p $(HOLD_DIR)
	rm -f $(HOLD_DIR)/*.tsv
	for corner in $(HOLD_CORNERS); do \
	  for mode in func shift; do \
	    HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF_DIR)/$$corner.spef HOLD_CORNER=$$corner HOLD_MODE=$$mode \
	    HOLD_REPORT=$(HOLD_DIR)/$${mode}_$$corner.tsv FLOW_CORNERS="$$(echo $$corner | tr A-Z a-z) $$corner" \
	        $(PNR_RUN) flow/hold_trace.tcl > $(HOLD_DIR)/$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(HOLD_DIR)/$${mode}_$$corner.log; exit 1; }; \
	    tail -1 $(HOLD_DIR)/$${mode}_$$corner.log; \
	  done; \
	done
	$(PYTHON) flow/hold_trace.py --instances $(HOLD_INSTANCES) --report $(HOLD_DIR)/hold_trace.rpt \
	    --max-buffers $(HOLD_BUFFERS_MAX) --max-margin $(HOLD_MARGIN_MAX) \
	    $(foreach corner,$(HOLD_CORNERS),$(HOLD_DIR)/func_$(corner).tsv $(HOLD_DIR)/shift_$(corner).tsv)

# =============================================================================
# A stage's hold timing against sign-off's
# =============================================================================

# HOLD_ERROR_METHODS are the parasitics of the stages measured: placement
# (the clock tree stage's repair), global_route, extract (the layout tool's
# extraction) and spef (OpenROAD's extraction, in HOLD_ERROR_SPEF). Each is
# timed at FF with the corners of the flow's stages, on the layout that
# sign-off's FF endpoint table HOLD_ERROR_SIGNOFF belongs to.
HOLD_ERROR_DB      ?= $(FLOW_FINAL_DB)
HOLD_ERROR_SIGNOFF ?= $(SIGNOFF_BUILD)/$(DESIGN)/timing/func/FF/sta.tsv
HOLD_ERROR_SPEF    ?= $(SIGNOFF_BUILD)/$(DESIGN)/parasitics/FF.spef
HOLD_ERROR_METHODS ?= placement global_route extract spef
HOLD_ERROR_DIR     ?= $(FLOW_BUILD)/final/hold_error

.PHONY: hold-error
hold-error:
	mkdir -p $(HOLD_ERROR_DIR)
	for method in $(HOLD_ERROR_METHODS); do \
	  HOLD_DB=$(HOLD_ERROR_DB) HOLD_PARASITICS=$$method HOLD_SPEF=$(HOLD_ERROR_SPEF) \
	  HOLD_REPORT=$(HOLD_ERROR_DIR)/$$method.tsv FLOW_CORNERS="ss SS ff FF" \
	      $(PNR_RUN) flow/hold_error.tcl > $(HOLD_ERROR_DIR)/$$method.log 2>&1 \
	      || { tail -20 $(HOLD_ERROR_DIR)/$$method.log; exit 1; }; \
	done
	$(PYTHON) flow/hold_error.py --signoff $(HOLD_ERROR_SIGNOFF) \
	    $(foreach method,$(HOLD_ERROR_METHODS),$(HOLD_ERROR_DIR)/$(method).tsv)

# =============================================================================
# SRAM clock offsets and path groups
# =============================================================================

# One session per corner on sign-off's SPEF; the groups are held to the
# margins of the specification's timing budget (section 9).
SRAM_DB       ?= $(FLOW_FINAL_DB)
SRAM_SPEF_DIR ?= $(SIGNOFF_BUILD)/$(DESIGN)/parasitics
SRAM_DIR      ?= $(FLOW_BUILD)/final/sram_paths

.PHONY: sram-paths
sram-paths:
	mkdir -p $(SRAM_DIR)
	for corner in FF SS TT; do \
	  SRAM_DB=$(SRAM_DB) SRAM_SPEF=$(SRAM_SPEF_DIR)/$$corner.spef SRAM_REPORT=$(SRAM_DIR)/$$corner.tsv \
	  FLOW_CORNERS="$$(echo $$corner | tr A-Z a-z) $$corner" \
	      $(PNR_RUN) flow/sram_paths.tcl > $(SRAM_DIR)/$$corner.log 2>&1 \
	      || { tail -20 $(SRAM_DIR)/$$corner.log; exit 1; }; \
	done
	$(PYTHON) flow/sram_paths.py --dir $(SRAM_DIR) --check
