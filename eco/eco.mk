# =============================================================================
# eco.mk : leakage recovery by threshold swaps on the routed block
# =============================================================================

ECO_BUILD   ?= $(VARIANT_BUILD)/eco
OPEN_PNR    ?= openroad -no_splash -no_init -threads $(THREADS) -exit
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_SDC     := $(FLOW_SDC) constraints/lbm_engine.shift.sdc
ECO_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/report.tcl $(ECO_SDC) eco/vt_swap.tcl $(FLOW_VARIANT_FILES) \
               $(if $(VARIANT),flow/variants/$(VARIANT)_eco.tcl)

ECO_DB      := $(ECO_BUILD)/$(FLOW_TOP).odb
ECO_DEF     := $(ECO_BUILD)/$(FLOW_TOP).def
ECO_NETLIST := $(ECO_BUILD)/$(FLOW_TOP).v
ECO_GDS     := $(ECO_BUILD)/$(FLOW_TOP).gds
ECO_LEAKAGE := $(ECO_BUILD)/leakage.rpt

.PHONY: eco eco-check-vt

# A stage is redone when the content of its inputs changes, as in the flow.
define eco_stamp
$(ECO_STAMPS)/$(1).sha: flow-force | $(3)
	@mkdir -p $$(@D)
	@sha256sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

eco: $(ECO_GDS) $(ECO_DEF) $(ECO_NETLIST) $(ECO_LEAKAGE)

# =============================================================================
# Swaps on the routed database
# =============================================================================

# Wires of the closed layout, extracted once by OpenROAD
ECO_SPEF    := $(ECO_BUILD)/closed.spef

$(eval $(call eco_stamp,extract,eco/extract.tcl,$(FLOW_FINAL_DEF)))

$(ECO_SPEF): $(ECO_STAMPS)/extract.sha
	mkdir -p $(ECO_BUILD)
	EXTRACT_DEF=$(FLOW_FINAL_DEF) EXTRACT_SPEF=$@ \
	    $(OPEN_PNR) eco/extract.tcl > $(ECO_BUILD)/extract.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/extract.log; exit 1; }

# The swaps start from the closed database, after the routed hold repair.
$(eval $(call eco_stamp,swap,$(ECO_SCRIPTS),$(FLOW_FINAL_DB) $(ECO_SPEF)))

$(ECO_DB) $(ECO_DEF) $(ECO_NETLIST) &: $(ECO_STAMPS)/swap.sha
	mkdir -p $(ECO_BUILD)
	rm -f $(ECO_DB) $(ECO_DEF) $(ECO_NETLIST)
	ECO_DIR=$(ECO_BUILD) ROUTED_DB=$(FLOW_FINAL_DB) ECO_SPEF=$(ECO_SPEF) \
	    $(PNR_RUN) eco/vt_swap.tcl > $(ECO_BUILD)/vt_swap.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/vt_swap.log; exit 1; }
	test -s $(ECO_DEF)

# =============================================================================
# GDS
# =============================================================================

$(eval $(call eco_stamp,gds,flow/gds.py,$(ECO_DEF)))

$(ECO_GDS): $(ECO_STAMPS)/gds.sha
	klayout -zz -r flow/gds.py \
	    -rd def_file=$(ECO_DEF) -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
	    -rd allow_empty='fakeram_.*' > $(ECO_BUILD)/gds.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }

# =============================================================================
# Leakage before and after
# =============================================================================

$(eval $(call eco_stamp,leakage,flow/settings.tcl $(FLOW_SDC) eco/power.tcl,$(FLOW_FINAL_DB) $(ECO_DB)))

$(ECO_LEAKAGE): $(ECO_STAMPS)/leakage.sha
	rm -f $@
	POWER_DB=$(FLOW_FINAL_DB) POWER_REPORT=$(ECO_BUILD)/leakage_closed.txt \
	    $(PNR_RUN) eco/power.tcl > $(ECO_BUILD)/power_closed.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/power_closed.log; exit 1; }
	POWER_DB=$(ECO_DB) POWER_REPORT=$(ECO_BUILD)/leakage_eco.txt \
	    $(PNR_RUN) eco/power.tcl > $(ECO_BUILD)/power_eco.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/power_eco.log; exit 1; }
	paste $(ECO_BUILD)/leakage_closed.txt $(ECO_BUILD)/leakage_eco.txt \
	    | awk 'BEGIN { printf "%-6s %-7s %10s %10s %8s\n", "corner", "group", "closed_mw", "eco_mw", "change" } \
	           NF != 6 || $$1 != $$4 || $$2 != $$5 { exit 1 } \
	           { printf "%-6s %-7s %10.4f %10.4f %7.1f%%\n", $$1, $$2, $$3, $$6, ($$3 > 0 ? 100 * ($$6 - $$3) / $$3 : 0); rows++ } \
	           END { if (rows != 8) exit 1 }' > $@.new
	mv $@.new $@
	cat $@

# The leakage of the ECO layout with every cell in RVT, the floor that no
# threshold ECO can pass
.PHONY: eco-leakage-floor
eco-leakage-floor: $(ECO_DB)
	POWER_DB=$(ECO_DB) POWER_REPORT=$(ECO_BUILD)/leakage_floor.txt POWER_ALL_RVT=1 \
	    $(PNR_RUN) eco/power.tcl > $(ECO_BUILD)/power_floor.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/power_floor.log; exit 1; }
	grep -q "^tt  total" $(ECO_BUILD)/leakage_floor.txt
	cat $(ECO_BUILD)/leakage_floor.txt

# What holds each cell of the ECO layout off RVT, judged by the ECO's own
# settings, with its leakage above the RVT twin from sign-off's instance table
ECO_REASONS_DB        ?= $(ECO_DB)
ECO_REASONS_INSTANCES ?= $(SIGNOFF_BUILD)/$(DESIGN)_vt/power/instances.tsv
ECO_REASONS           ?= $(ECO_BUILD)/leakage_reasons.tsv

.PHONY: eco-leakage-reasons
eco-leakage-reasons: $(ECO_REASONS_DB) $(ECO_SPEF)
	ECO_DIR=$(ECO_BUILD)/reasons ROUTED_DB=$(ECO_REASONS_DB) ECO_PROBE=$(ECO_REASONS) ECO_SPEF=$(ECO_SPEF) \
	    $(PNR_RUN) eco/vt_swap.tcl > $(ECO_BUILD)/leakage_reasons.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/leakage_reasons.log; exit 1; }
	$(PYTHON) eco/leakage_table.py --reasons $(ECO_REASONS) --instances $(ECO_REASONS_INSTANCES) \
	    --liberty "$(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*))" \
	    --details $(ECO_REASONS:.tsv=_cells.tsv)

# Endpoint slack of the ECO's own timing against sign-off's
ECO_ENDPOINTS_DB      ?= $(ECO_DB)
ECO_ENDPOINTS_SIGNOFF ?= $(SIGNOFF_BUILD)/$(DESIGN)_vt/timing/func
ECO_ENDPOINTS         ?= $(ECO_BUILD)/endpoint_slack.tsv

.PHONY: eco-slack-compare
eco-slack-compare: $(ECO_ENDPOINTS_DB) $(ECO_SPEF)
	ECO_DIR=$(dir $(ECO_ENDPOINTS))endpoints ROUTED_DB=$(ECO_ENDPOINTS_DB) ECO_ENDPOINTS=$(ECO_ENDPOINTS) ECO_SPEF=$(ECO_SPEF) \
	    $(PNR_RUN) eco/vt_swap.tcl > $(ECO_ENDPOINTS:.tsv=.log) 2>&1 \
	    || { tail -20 $(ECO_ENDPOINTS:.tsv=.log); exit 1; }
	$(PYTHON) eco/slack_compare.py --endpoints $(ECO_ENDPOINTS) --signoff $(ECO_ENDPOINTS_SIGNOFF)

# Cell delay and slew of the kit at SS and FF against TT, on which the ECO's
# guard and slew share rest
.PHONY: corner-ratio
corner-ratio:
	$(PYTHON) eco/corner_ratio.py $(PLATFORM_DIR)/lib/NLDM

# =============================================================================
# Checks
# =============================================================================

# The threshold shares after recovery, with the RVT floor of the specification
eco-check-vt: $(ECO_DEF)
	$(MAKE) --no-print-directory check-vt VT_DEF=$(ECO_DEF) RVT_MIN=35
