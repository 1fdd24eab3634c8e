# =============================================================================
# metal.mk : release 1.2.1, the replay count in the metal layers of 1.2
# =============================================================================

# The base is the Vt ECO layout of release 1.2, built from that commit's own
# files. Only the metal and via layers may differ from it.
BASE_COMMIT   ?= e70c337
BASE_BUILD    ?= build/base-1.2
BASE_SRC      := $(BASE_BUILD)/src
BASE_DB       := $(BASE_SRC)/build/eco/$(FLOW_TOP).odb
BASE_DEF      := $(BASE_SRC)/build/eco/$(FLOW_TOP).def
BASE_NETLIST  := $(BASE_SRC)/build/eco/$(FLOW_TOP).v

METAL_BUILD   ?= build/metal
METAL_STAMPS  := $(METAL_BUILD)/stamps
METAL_DB      := $(METAL_BUILD)/$(FLOW_TOP).odb
METAL_DEF     := $(METAL_BUILD)/$(FLOW_TOP).def
METAL_NETLIST := $(METAL_BUILD)/$(FLOW_TOP).v
METAL_GDS     := $(METAL_BUILD)/$(FLOW_TOP).gds

# The masters of the spare islands (specification, section 8.2), less the
# delay cell, which is kept for hold
SPARE_MASTERS := INVx1 INVx2 BUFx2 BUFx4 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 \
                 OAI22x1 XOR2x1 XNOR2x1 AO22x1

.PHONY: metal-base metal

metal-base: $(BASE_DEF)
metal: $(METAL_GDS) $(METAL_BUILD)/scan_chains.rpt $(FLOW_NETLIST)

define metal_stamp
$(METAL_STAMPS)/$(1).sha: flow-force | $(3)
	@mkdir -p $$(@D)
	@sha256sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# =============================================================================
# Base
# =============================================================================

$(BASE_DEF) $(BASE_DB) $(BASE_NETLIST) &:
	git cat-file -e $(BASE_COMMIT)^{commit} \
	    || { echo "metal-base: commit $(BASE_COMMIT) of release 1.2 is not in this checkout"; exit 1; }
	rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC)
	$(MAKE) -C $(BASE_SRC) eco THREADS=$(THREADS) BUILD=build > $(BASE_BUILD)/base.log 2>&1 \
	    || { tail -20 $(BASE_BUILD)/base.log; exit 1; }

# =============================================================================
# Patch
# =============================================================================

$(eval $(call metal_stamp,synth,$(RTL_FILES) $(FLOW_SDC) tools/synth_eco.tcl tools/tools.mk eco/metal.mk,))

$(METAL_BUILD)/synth/$(FLOW_TOP).v: $(METAL_STAMPS)/synth.sha
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH_SPARE_RUN) $(@D) $(FLOW_TOP) $(FLOW_SDC) "$(SPARE_MASTERS)" $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }

# The laid-over next state of the changed registers, from the same masters
$(eval $(call metal_stamp,delta,eco/metal_delta.sv tools/synth_eco.tcl tools/tools.mk eco/metal.mk,))

$(METAL_BUILD)/delta/metal_delta.v: $(METAL_STAMPS)/delta.sha
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH_SPARE_RUN) $(@D) metal_delta - "$(SPARE_MASTERS)" eco/metal_delta.sv > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }

# Setup slack of the base's nets, which the patch taps only where they have
# slack to spare
$(eval $(call metal_stamp,slack,eco/metal_slack.tcl flow/settings.tcl flow/setup.tcl $(FLOW_SDC),$(BASE_DB)))

$(METAL_BUILD)/base_slack.txt: $(METAL_STAMPS)/slack.sha
	mkdir -p $(@D)
	BASE_DB=$(BASE_DB) SLACK_FILE=$@ $(PNR_RUN) eco/metal_slack.tcl > $(METAL_BUILD)/slack.log 2>&1 \
	    || { tail -20 $(METAL_BUILD)/slack.log; exit 1; }
	test -s $@

$(eval $(call metal_stamp,patch,eco/metal_patch.py eco/metal_logic.py eco/metal_netlist.py eco/metal_delta.json,$(BASE_NETLIST) $(METAL_BUILD)/synth/$(FLOW_TOP).v $(METAL_BUILD)/delta/metal_delta.v $(METAL_BUILD)/base_slack.txt))

$(METAL_BUILD)/patch.json: $(METAL_STAMPS)/patch.sha
	$(PYTHON) eco/metal_patch.py --base $(BASE_NETLIST) --new $(METAL_BUILD)/synth/$(FLOW_TOP).v \
	    --delta $(METAL_BUILD)/delta/metal_delta.v --binding eco/metal_delta.json \
	    --slack $(METAL_BUILD)/base_slack.txt --platform $(PLATFORM_DIR) --out $@ > $(METAL_BUILD)/patch.log

$(eval $(call metal_stamp,assign,eco/metal_assign.py eco/metal_netlist.py,$(METAL_BUILD)/patch.json $(BASE_DEF) $(METAL_BUILD)/base_slack.txt))

$(METAL_BUILD)/edits.tcl $(METAL_BUILD)/assign.json $(METAL_BUILD)/touched.txt &: $(METAL_STAMPS)/assign.sha
	PYTHONHASHSEED=0 $(PYTHON) eco/metal_assign.py --patch $(METAL_BUILD)/patch.json --base $(BASE_NETLIST) \
	    --def $(BASE_DEF) --slack $(METAL_BUILD)/base_slack.txt \
	    --tcl $(METAL_BUILD)/edits.tcl --record $(METAL_BUILD)/assign.json \
	    > $(METAL_BUILD)/assign.log
	$(PYTHON) -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['touched_nets']))" \
	    $(METAL_BUILD)/assign.json > $(METAL_BUILD)/touched.txt

# =============================================================================
# Edits, routing of the touched nets and GDS
# =============================================================================

$(eval $(call metal_stamp,route,eco/metal.tcl flow/settings.tcl flow/setup.tcl flow/report.tcl $(FLOW_SDC),$(BASE_DB) $(METAL_BUILD)/edits.tcl $(METAL_BUILD)/touched.txt))

$(METAL_DB) $(METAL_DEF) $(METAL_NETLIST) &: $(METAL_STAMPS)/route.sha
	rm -rf $(METAL_BUILD)/route && mkdir -p $(METAL_BUILD)/route
	METAL_DIR=$(METAL_BUILD)/route BASE_DB=$(BASE_DB) METAL_EDITS=$(METAL_BUILD)/edits.tcl \
	    METAL_TOUCHED=$(METAL_BUILD)/touched.txt \
	    $(PNR_RUN) eco/metal.tcl > $(METAL_BUILD)/route/metal.log 2>&1 \
	    || { tail -20 $(METAL_BUILD)/route/metal.log; exit 1; }
	cp $(METAL_BUILD)/route/$(FLOW_TOP).odb $(METAL_DB)
	cp $(METAL_BUILD)/route/$(FLOW_TOP).def $(METAL_DEF)
	cp $(METAL_BUILD)/route/$(FLOW_TOP).v $(METAL_NETLIST)

$(eval $(call metal_stamp,gds,flow/gds.py,$(METAL_DEF)))

$(METAL_GDS): $(METAL_STAMPS)/gds.sha
	klayout -zz -r flow/gds.py \
	    -rd def_file=$(METAL_DEF) -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
	    -rd allow_empty='fakeram_.*' > $(METAL_BUILD)/gds.log 2>&1 \
	    || { tail -20 $(METAL_BUILD)/gds.log; exit 1; }

# =============================================================================
# Scan chains as stitched by the change, for the shift check
# =============================================================================

$(METAL_BUILD)/scan_chains.rpt: $(METAL_NETLIST) eco/metal_chains.py eco/metal_netlist.py
	$(PYTHON) eco/metal_chains.py $(METAL_NETLIST) --out $@ > /dev/null

# =============================================================================
# Project checks of the changed layout
# =============================================================================

.PHONY: metal-check-vt check-floorplan-metal

metal-check-vt: $(METAL_DEF)
	$(MAKE) --no-print-directory check-vt VT_DEF=$(METAL_DEF) RVT_MIN=35

check-floorplan-metal: $(METAL_DEF)
	GLOBAL_DEF=$(BASE_SRC)/build/flow/place/$(FLOW_TOP).global.def PLACED_DEF=$(METAL_DEF) \
	    openroad -no_splash -exit flow/check_floorplan.tcl

# =============================================================================
# Picture of the spares that the change uses
# =============================================================================

.PHONY: picture-metal
picture-metal: $(METAL_DEF)
	$(PYTHON) flow/spare_picture.py $(METAL_DEF) $(METAL_BUILD)/spares.png --used $(METAL_BUILD)/assign.json \
	    --lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --scale 3

# =============================================================================
# Third attempt: slew repair of the routed change from free spares
# =============================================================================

# Not part of the change that sign-off judges: it left pins over the slew
# limit for want of free spares in the control band (run 29).
REPAIR_BUILD := $(METAL_BUILD)/repair

$(eval $(call metal_stamp,repair,eco/metal_repair.tcl flow/settings.tcl flow/setup.tcl flow/report.tcl $(FLOW_SDC),$(METAL_DB)))

.PHONY: metal-repair
metal-repair: $(REPAIR_BUILD)/$(FLOW_TOP).odb

$(REPAIR_BUILD)/$(FLOW_TOP).odb: $(METAL_STAMPS)/repair.sha
	rm -rf $(REPAIR_BUILD) && mkdir -p $(REPAIR_BUILD)
	REPAIR_DIR=$(REPAIR_BUILD) ROUTED_DB=$(METAL_DB) FLOW_CORNERS="ss SS tt TT ff FF" \
	    $(PNR_RUN) eco/metal_repair.tcl > $(REPAIR_BUILD)/metal_repair.log 2>&1 \
	    || { tail -20 $(REPAIR_BUILD)/metal_repair.log; exit 1; }
	cat $(REPAIR_BUILD)/wns.rpt
	for scene in ss tt ff; do echo "$$scene: $$(grep -c VIOLATED $(REPAIR_BUILD)/limits_$$scene.rpt) pins over"; done
