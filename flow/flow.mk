# =============================================================================
# flow.mk : layout stages from synthesis to GDS
# =============================================================================

THREADS      ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD   ?= $(VARIANT_BUILD)/flow
FLOW_TOP     := lbm_engine
FLOW_SDC     := constraints/lbm_engine.func.sdc

export THREADS PLATFORM_DIR

# Packages compile before the modules that import them.
RTL_PACKAGES ?= $(sort $(wildcard rtl/*_pkg.sv))
RTL_FILES    ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))

# A variant's settings file and spare places join the engine's
FLOW_VARIANT_FILES := $(if $(VARIANT),flow/variants/$(VARIANT).tcl flow/variants/$(VARIANT)_spares.tcl)
FLOW_SCRIPTS := flow/settings.tcl flow/spare_islands.tcl flow/setup.tcl $(FLOW_SDC) constraints/lbm_engine.shift.sdc \
                $(FLOW_VARIANT_FILES)

FLOW_NETLIST        := $(FLOW_BUILD)/synth/$(FLOW_TOP).v
FLOW_FLOORPLAN      := $(FLOW_BUILD)/floorplan/$(FLOW_TOP).odb
FLOW_PLACED         := $(FLOW_BUILD)/place/$(FLOW_TOP).def
FLOW_PLACED_NETLIST := $(FLOW_BUILD)/place/$(FLOW_TOP).v
FLOW_PLACED_DB      := $(FLOW_BUILD)/place/$(FLOW_TOP).odb
FLOW_CTS            := $(FLOW_BUILD)/cts/$(FLOW_TOP).odb
FLOW_ROUTED         := $(FLOW_BUILD)/route/$(FLOW_TOP).odb
FLOW_FINAL_DB       := $(FLOW_BUILD)/final/$(FLOW_TOP).odb
FLOW_FINAL_DEF      := $(FLOW_BUILD)/final/$(FLOW_TOP).def
FLOW_FINAL_NETLIST  := $(FLOW_BUILD)/final/$(FLOW_TOP).v
FLOW_GDS            := $(FLOW_BUILD)/final/$(FLOW_TOP).gds
FLOW_PICTURE        := $(FLOW_BUILD)/placed.png
FLOW_ROUTED_PICTURE := $(FLOW_BUILD)/routed.png
FLOW_SPARE_PICTURE  := $(FLOW_BUILD)/spares.png

.PHONY: synth floorplan place cts route route-eco hold-eco gds final picture picture-routed picture-spares check-floorplan check-spares check-floorplan-routed early signoff-only

# =============================================================================
# Content stamps
# =============================================================================

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage depends on a stamp that holds the checksums of its inputs and is
# rewritten only when they differ, so a fresh checkout or a touched file with
# the same content leaves the stage standing.
FLOW_STAMPS := $(FLOW_BUILD)/stamps

define flow_stamp
$(FLOW_STAMPS)/$(1).sha: flow-force | $(3)
	@mkdir -p $$(@D)
	@sha256sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: flow-force
flow-force:

# =============================================================================
# Synthesis
# =============================================================================

synth: $(FLOW_NETLIST)

$(eval $(call flow_stamp,synth,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk,))

$(FLOW_NETLIST): $(FLOW_STAMPS)/synth.sha
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH_RUN) $(@D) $(FLOW_TOP) $(FLOW_SDC) $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }

# =============================================================================
# Floorplan, power grid and scan cells
# =============================================================================

floorplan: $(FLOW_FLOORPLAN)

$(eval $(call flow_stamp,floorplan,$(FLOW_SCRIPTS) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl,$(FLOW_NETLIST)))

$(FLOW_FLOORPLAN): $(FLOW_STAMPS)/floorplan.sha
	rm -rf $(@D) && mkdir -p $(@D)
	STAGE_DIR=$(@D) NETLIST=$(FLOW_NETLIST) \
	    $(PNR_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	    || { tail -20 $(@D)/floorplan.log; exit 1; }

# =============================================================================
# Placement, scan chains and repair
# =============================================================================

place: $(FLOW_PLACED)

$(eval $(call flow_stamp,place,$(FLOW_SCRIPTS) flow/place.tcl flow/scan.tcl flow/spares.tcl,$(FLOW_FLOORPLAN)))

$(FLOW_PLACED) $(FLOW_PLACED_NETLIST) &: $(FLOW_STAMPS)/place.sha
	rm -rf $(@D) && mkdir -p $(@D)
	STAGE_DIR=$(@D) FLOORPLAN_DB=$(FLOW_FLOORPLAN) \
	    $(PNR_RUN) flow/place.tcl > $(@D)/place.log 2>&1 \
	    || { tail -20 $(@D)/place.log; exit 1; }

# =============================================================================
# Spare plan
# =============================================================================

# The island places are fixed in flow/spare_islands.tcl. They are written
# again only on purpose, from the first placement that SPARE_PLAN_DEF names
# and the register slack of the placed design SPARE_PLAN_DB (release 1.3's
# for the islands as committed).
SPARE_PLAN_DEF ?= $(FLOW_BUILD)/place/$(FLOW_TOP).global.def
SPARE_PLAN_DB  ?= $(FLOW_PLACED_DB)
SPARE_SLACK    := $(FLOW_BUILD)/register_slack.txt
SPARE_ISLANDS  := $(if $(VARIANT),flow/variants/$(VARIANT)_spares.tcl,flow/spare_islands.tcl)

.PHONY: spare-plan
spare-plan:
	PLACED_DB=$(SPARE_PLAN_DB) SLACK_FILE=$(SPARE_SLACK) \
	    $(PNR_RUN) flow/register_slack.tcl > $(FLOW_BUILD)/register_slack.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/register_slack.log; exit 1; }
	$(PYTHON) flow/spare_plan.py $(SPARE_PLAN_DEF) --slack $(SPARE_SLACK) \
	    --islands 44 --bands 7 --control-pitch 20 --control-registers 4 \
	    --tight-groups 12 --tight-control-slack 150 \
	    --tcl $(SPARE_ISLANDS) --rst $(FLOW_BUILD)/spare_islands.rst

# =============================================================================
# Clock trees and repair at both corners
# =============================================================================

cts: $(FLOW_CTS)

$(eval $(call flow_stamp,cts,$(FLOW_SCRIPTS) flow/cts.tcl flow/report.tcl flow/scan.tcl tools/tools.mk,$(FLOW_PLACED)))

$(FLOW_CTS): $(FLOW_STAMPS)/cts.sha
	rm -rf $(@D) && mkdir -p $(@D)
	STAGE_DIR=$(@D) PLACED_DB=$(FLOW_PLACED_DB) CTS_OPTIONS="$(PNR_CTS_OPTIONS)" \
	    $(PNR_RUN) flow/cts.tcl > $(@D)/cts.log 2>&1 \
	    || { tail -20 $(@D)/cts.log; exit 1; }

# =============================================================================
# Global and detailed routing and fill
# =============================================================================

route: $(FLOW_ROUTED)

$(eval $(call flow_stamp,route,$(FLOW_SCRIPTS) flow/route.tcl flow/report.tcl,$(FLOW_CTS)))

$(FLOW_ROUTED): $(FLOW_STAMPS)/route.sha
	rm -rf $(@D) && mkdir -p $(@D)
	STAGE_DIR=$(@D) CTS_DB=$(FLOW_CTS) \
	    $(PNR_RUN) flow/route.tcl > $(@D)/route.log 2>&1 \
	    || { tail -20 $(@D)/route.log; exit 1; }

# =============================================================================
# Limit and setup repair on the routed database
# =============================================================================

FLOW_ROUTE_ECO_DB  := $(FLOW_BUILD)/route_eco/$(FLOW_TOP).odb
FLOW_ROUTE_ECO_DEF := $(FLOW_BUILD)/route_eco/$(FLOW_TOP).def

route-eco: $(FLOW_ROUTE_ECO_DB)

$(eval $(call flow_stamp,route_eco,$(FLOW_SCRIPTS) flow/route_eco.tcl flow/report.tcl $(ROUTED_REPAIR),$(FLOW_ROUTED)))

$(FLOW_ROUTE_ECO_DB) $(FLOW_ROUTE_ECO_DEF) &: $(FLOW_STAMPS)/route_eco.sha
	rm -rf $(FLOW_BUILD)/route_eco && mkdir -p $(FLOW_BUILD)/route_eco
	STAGE_DIR=$(FLOW_BUILD)/route_eco ROUTED_DB=$(FLOW_ROUTED) ROUTED_REPAIR=$(ROUTED_REPAIR) \
	    $(PNR_RUN) flow/route_eco.tcl > $(FLOW_BUILD)/route_eco/route_eco.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/route_eco/route_eco.log; exit 1; }

# =============================================================================
# Hold repair on OpenROAD's extraction, final DEF and netlist
# =============================================================================

# Each round extracts the layout with OpenROAD as sign-off does, and the
# layout tool repairs hold on those wires and routes what it touched. The
# round that finds hold met writes the final views. After HOLD_ROUNDS
# repairs one more round judges, and a layout still short stops the stage.
HOLD_ROUNDS ?= 3
FLOW_HOLD    = $(FLOW_BUILD)/hold_eco

hold-eco: $(FLOW_FINAL_DB)

$(eval $(call flow_stamp,hold_eco,$(FLOW_SCRIPTS) flow/hold_eco.tcl flow/report.tcl eco/extract.tcl $(ROUTED_HOLD_REPAIR),$(FLOW_ROUTE_ECO_DB)))

$(FLOW_FINAL_DB) $(FLOW_FINAL_DEF) $(FLOW_FINAL_NETLIST) &: $(FLOW_STAMPS)/hold_eco.sha
	# The GDS stays, since make has read its date before this recipe runs and
	# its stage is redone only when the DEF's content changes.
	rm -rf $(FLOW_HOLD) $(FLOW_FINAL_DB) $(FLOW_FINAL_DEF) $(FLOW_FINAL_NETLIST)
	mkdir -p $(FLOW_HOLD) $(FLOW_BUILD)/final
	db=$(FLOW_ROUTE_ECO_DB); def=$(FLOW_ROUTE_ECO_DEF); \
	for round in $$(seq 1 $$(($(HOLD_ROUNDS) + 1))); do \
	  dir=$(FLOW_HOLD)/round$$round; mkdir -p $$dir; \
	  EXTRACT_DEF=$$def EXTRACT_SPEF=$$dir/$(FLOW_TOP).spef \
	      $(OPEN_PNR) eco/extract.tcl > $$dir/extract.log 2>&1 \
	      || { tail -20 $$dir/extract.log; exit 1; }; \
	  STAGE_DIR=$$dir FINAL_DIR=$(FLOW_BUILD)/final HOLD_DB=$$db HOLD_SPEF=$$dir/$(FLOW_TOP).spef \
	      ROUTED_HOLD_REPAIR=$(ROUTED_HOLD_REPAIR) HOLD_LAST=$$((round > $(HOLD_ROUNDS))) \
	      $(PNR_RUN) flow/hold_eco.tcl > $$dir/hold_eco.log 2>&1 \
	      || { tail -20 $$dir/hold_eco.log; exit 1; }; \
	  grep "^hold_eco:" $$dir/hold_eco.log; \
	  if grep -q "^hold_eco: hold met" $$dir/hold_eco.log; then exit 0; fi; \
	  db=$$dir/$(FLOW_TOP).odb; def=$$dir/$(FLOW_TOP).def; \
	done; \
	exit 1

# =============================================================================
# GDS
# =============================================================================

# The cells keep the kit's layouts as instances. The SRAMs have none and
# stay empty.
GDS_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(FLOW_GDS)

$(eval $(call flow_stamp,gds,flow/gds.py,$(FLOW_FINAL_DEF)))

$(FLOW_GDS): $(FLOW_STAMPS)/gds.sha
	klayout -zz -r flow/gds.py \
	    -rd def_file=$(FLOW_FINAL_DEF) -rd gds_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
	    -rd allow_empty='fakeram_.*' > $(FLOW_BUILD)/final/gds.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/final/gds.log; exit 1; }

final: $(FLOW_GDS) $(FLOW_FINAL_DEF) $(FLOW_FINAL_NETLIST)

# =============================================================================
# Picture and checks
# =============================================================================

picture: $(FLOW_PICTURE)

$(FLOW_PICTURE): $(FLOW_PLACED) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_PLACED) IMAGE=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }

# The spares on the routed layout, drawn from the DEF and the cell sizes
SPARE_PICTURE_DEF ?= $(FLOW_FINAL_DEF)

picture-spares: $(FLOW_SPARE_PICTURE)

$(FLOW_SPARE_PICTURE): $(SPARE_PICTURE_DEF) flow/spare_picture.py
	$(PYTHON) flow/spare_picture.py $(SPARE_PICTURE_DEF) $@ \
	    --lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

picture-routed: $(FLOW_ROUTED_PICTURE)

$(FLOW_ROUTED_PICTURE): $(FLOW_FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_FINAL_DEF) IMAGE=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/picture-routed.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/picture-routed.log; exit 1; }

# Routing congestion of the closed layout: the use of every gcell and signal
# layer after the route stage's global routing and its repair, drawn as a
# map with the macro outlines, and tabled by layer over the floorplan's
# regions.
CONGESTION_DB  ?= $(FLOW_BUILD)/route/$(FLOW_TOP).global.odb
CONGESTION_DIR ?= $(FLOW_BUILD)/congestion

.PHONY: congestion
congestion: $(FLOW_ROUTED)
	rm -rf $(CONGESTION_DIR) && mkdir -p $(CONGESTION_DIR)
	CONGESTION_DB=$(CONGESTION_DB) CONGESTION_TSV=$(CONGESTION_DIR)/congestion.tsv \
	    $(PNR_RUN) flow/congestion.tcl > $(CONGESTION_DIR)/congestion.log 2>&1 \
	    || { tail -20 $(CONGESTION_DIR)/congestion.log; exit 1; }
	$(PYTHON) flow/congestion_map.py $(CONGESTION_DIR)/congestion.tsv \
	    --png $(CONGESTION_DIR)/congestion.png --rst $(CONGESTION_DIR)/congestion.rst

check-floorplan: $(FLOW_PLACED)
	GLOBAL_DEF=$(FLOW_BUILD)/place/$(FLOW_TOP).global.def PLACED_DEF=$(FLOW_PLACED) \
	    openroad -no_splash -exit flow/check_floorplan.tcl

# Spare flops about the control registers, tap and clock spares beside
# their registers, and the spares' share of the placed cells
SPARE_CHECK_DEF ?= $(FLOW_PLACED)
SPARE_FLOPS_MIN ?= 64

check-spares: $(SPARE_CHECK_DEF)
	$(PYTHON) flow/check_spares.py $(SPARE_CHECK_DEF) --plan $(SPARE_ISLANDS) \
	    --flops $(SPARE_FLOPS_MIN) --reach 40 --beside 5 --share 1.5 3.0 --pending signoff/pending

# The same check on the routed layout, with the first placement's figures.
check-floorplan-routed: $(FLOW_FINAL_DEF)
	GLOBAL_DEF=$(FLOW_BUILD)/place/$(FLOW_TOP).global.def PLACED_DEF=$(FLOW_FINAL_DEF) \
	    openroad -no_splash -exit flow/check_floorplan.tcl

early: $(FLOW_PLACED)
	signoff run signoff/$(DESIGN).toml --early $(FLOW_PLACED) --out $(VARIANT_BUILD)/signoff-early

# A few sign-off checks on the layout that stands, between layouts.
CHECKS ?= slack,electrical

signoff-only:
	signoff run signoff/$(DESIGN).toml --only $(CHECKS) --out $(VARIANT_BUILD)/signoff-only
