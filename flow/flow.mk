# =============================================================================
# flow.mk : synthesis, floorplan and placement stages
# =============================================================================

THREADS      ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD   ?= build/flow
FLOW_TOP     := lbm_engine
FLOW_SDC     := constraints/lbm_engine.func.sdc

export THREADS PLATFORM_DIR

# Packages compile before the modules that import them.
RTL_PACKAGES ?= $(sort $(wildcard rtl/*_pkg.sv))
RTL_FILES    ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))

FLOW_SCRIPTS := flow/settings.tcl flow/setup.tcl $(FLOW_SDC) constraints/lbm_engine.shift.sdc

FLOW_NETLIST        := $(FLOW_BUILD)/synth/$(FLOW_TOP).v
FLOW_FLOORPLAN      := $(FLOW_BUILD)/floorplan/$(FLOW_TOP).odb
FLOW_PLACED         := $(FLOW_BUILD)/place/$(FLOW_TOP).def
FLOW_PLACED_NETLIST := $(FLOW_BUILD)/place/$(FLOW_TOP).v
FLOW_PICTURE        := $(FLOW_BUILD)/placed.png

.PHONY: synth floorplan place picture check-floorplan early

# =============================================================================
# Synthesis
# =============================================================================

synth: $(FLOW_NETLIST)

$(FLOW_NETLIST): $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH_RUN) $(@D) $(FLOW_TOP) $(FLOW_SDC) $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }

# =============================================================================
# Floorplan, power grid and scan cells
# =============================================================================

floorplan: $(FLOW_FLOORPLAN)

$(FLOW_FLOORPLAN): $(FLOW_NETLIST) $(FLOW_SCRIPTS) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	STAGE_DIR=$(@D) NETLIST=$(FLOW_NETLIST) \
	    $(PNR_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	    || { tail -20 $(@D)/floorplan.log; exit 1; }

# =============================================================================
# Placement, scan chains and repair
# =============================================================================

place: $(FLOW_PLACED)

$(FLOW_PLACED) $(FLOW_PLACED_NETLIST) &: $(FLOW_FLOORPLAN) $(FLOW_SCRIPTS) flow/place.tcl flow/scan.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	STAGE_DIR=$(@D) FLOORPLAN_DB=$(FLOW_FLOORPLAN) \
	    $(PNR_RUN) flow/place.tcl > $(@D)/place.log 2>&1 \
	    || { tail -20 $(@D)/place.log; exit 1; }

# =============================================================================
# Picture and checks
# =============================================================================

picture: $(FLOW_PICTURE)

$(FLOW_PICTURE): $(FLOW_PLACED) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_PLACED) IMAGE=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }

check-floorplan: $(FLOW_PLACED)
	GLOBAL_DEF=$(FLOW_BUILD)/place/$(FLOW_TOP).global.def PLACED_DEF=$(FLOW_PLACED) \
	    openroad -no_splash -exit flow/check_floorplan.tcl

early: $(FLOW_PLACED)
	signoff run signoff/$(FLOW_TOP).toml --early $(FLOW_PLACED) --out build/signoff-early
