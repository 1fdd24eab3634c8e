# =============================================================================
# handoff.mk : views of the block for chip integration
# =============================================================================

# The views are those of the leakage ECO database, which is what is handed.
HANDOFF_DB      ?= $(ECO_DB)
HANDOFF_GDS     ?= $(ECO_GDS)
HANDOFF_BUILD   ?= $(VARIANT_BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

# The views' cell takes the design's name, lbm_engine_compact for the
# compact derivative, so that one chip library holds both engines.
HANDOFF_CELL    ?= $(DESIGN)
export HANDOFF_CELL

HANDOFF_LEF     := $(HANDOFF_BUILD)/$(HANDOFF_CELL).lef
HANDOFF_NETLIST := $(HANDOFF_BUILD)/$(HANDOFF_CELL).v
HANDOFF_SPEF    := $(HANDOFF_BUILD)/$(HANDOFF_CELL).spef
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/$(HANDOFF_CELL)_$(corner).lib)
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BUILD)/$(HANDOFF_CELL).$(mode).sdc)
HANDOFF_COPY    := $(HANDOFF_BUILD)/$(HANDOFF_CELL).gds
HANDOFF_WORK    := $(HANDOFF_BUILD)/work
# the parasitics as the layout tool wrote them, under the design's own name
HANDOFF_RAW_SPEF := $(if $(filter $(FLOW_TOP),$(HANDOFF_CELL)),$(HANDOFF_SPEF),$(HANDOFF_WORK)/raw/$(FLOW_TOP).spef)
HANDOFF_TIMING  := $(HANDOFF_WORK)/$(FLOW_TOP).func.model.sdc

.PHONY: handoff check-handoff

handoff: $(HANDOFF_COPY) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_LIBS) $(HANDOFF_SDCS)

# =============================================================================
# Content stamps
# =============================================================================

# As in the layout stages, a view is redone when the content of its inputs
# changes. The stamps stay in the hand-off folder, so that views of another
# database never touch the flow's own.
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps

define handoff_stamp
$(HANDOFF_STAMPS)/$(1).sha: flow-force | $(3)
	@mkdir -p $$(@D)
	@sha256sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# =============================================================================
# Layout and constraints as built
# =============================================================================

$(eval $(call handoff_stamp,gds,,$(HANDOFF_GDS)))

$(HANDOFF_COPY): $(HANDOFF_STAMPS)/gds.sha
	$(if $(filter $(FLOW_TOP),$(HANDOFF_CELL)),cp $(HANDOFF_GDS) $@,\
	    klayout -zz -r flow/gds_rename.py -rd in_file=$(HANDOFF_GDS) -rd out_file=$@ \
	    -rd from_cell=$(FLOW_TOP) -rd to_cell=$(HANDOFF_CELL))

$(eval $(call handoff_stamp,sdc,$(FLOW_SDC) constraints/$(FLOW_TOP).shift.sdc,))

$(HANDOFF_BUILD)/$(HANDOFF_CELL).%.sdc: $(HANDOFF_STAMPS)/sdc.sha
	cp constraints/$(FLOW_TOP).$*.sdc $@

# =============================================================================
# Abstract, netlist and parasitics
# =============================================================================

$(eval $(call handoff_stamp,physical,flow/handoff.tcl flow/settings.tcl,$(HANDOFF_DB)))

$(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) &: $(HANDOFF_STAMPS)/physical.sha
	rm -f $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEF)
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_BUILD) \
	    $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/physical.log 2>&1 \
	    || { rm -f $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEF); \
	         tail -20 $(HANDOFF_WORK)/physical.log; exit 1; }

# =============================================================================
# Timing views, one session a corner
# =============================================================================

$(eval $(call handoff_stamp,liberty,flow/handoff.tcl flow/settings.tcl $(FLOW_SDC),$(HANDOFF_DB) $(HANDOFF_SPEF)))

# The functional constraints lose their input drivers here, and the copy must
# name none.
$(HANDOFF_TIMING): $(HANDOFF_STAMPS)/liberty.sha
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $(FLOW_SDC) > $@
	if grep -q set_driving_cell $@; then echo "$@: a driving cell is left"; rm $@; exit 1; fi

$(HANDOFF_BUILD)/$(HANDOFF_CELL)_%.lib: $(HANDOFF_TIMING)
	rm -f $@
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_BUILD) HANDOFF_CORNER=$* HANDOFF_SDC=$< \
	    $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/liberty_$*.log 2>&1 \
	    || { rm -f $@; tail -20 $(HANDOFF_WORK)/liberty_$*.log; exit 1; }

# =============================================================================
# Checks
# =============================================================================

# Each view is read as integration reads it, in a session of its own: the
# abstract in OpenROAD, the layout in KLayout and the rest in OpenSTA. Every
# check runs, and any fault fails the target.
HANDOFF_CHECKS ?= lef gds liberty sdc-func sdc-shift spef
HANDOFF_WALL   ?= 900

check-handoff:
	@failed=0; \
	for check in $(HANDOFF_CHECKS); do \
	  case $$check in \
	    lef) command="openroad -no_splash -exit flow/check_handoff.tcl" ;; \
	    gds) command="klayout -zz -r flow/check_handoff.py -rd view_dir=$(HANDOFF_BUILD) -rd top=$(HANDOFF_CELL) \
	                  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd settings=flow/settings.tcl" ;; \
	    *)   command="sta -no_splash -exit flow/check_handoff.tcl" ;; \
	  esac; \
	  echo "=== $$check"; \
	  HANDOFF_DIR=$(HANDOFF_BUILD) HANDOFF_CHECK=$$check PLATFORM_DIR=$(PLATFORM_DIR) \
	      timeout $(HANDOFF_WALL) $$command || { failed=1; echo "FAILED: $$check"; }; \
	done; \
	exit $$failed

# =============================================================================
# Liberty views against the block's own timing
# =============================================================================

# One session a corner times the database with its parasitics and the
# functional constraints, drivers included, and writes the worst path of
# each port, kind and edge. The comparison then reads every arc of that
# corner's view at the slews and loads of those paths.
LIBERTY_CHECK_DIR ?= $(HANDOFF_WORK)/liberty_check

.PHONY: check-liberty
check-liberty:
	@mkdir -p $(LIBERTY_CHECK_DIR); \
	failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  echo "=== liberty $$corner"; \
	  report=$(LIBERTY_CHECK_DIR)/block_$$corner.txt; \
	  rm -f $$report; \
	  if ! LIBERTY_CORNER=$$corner LIBERTY_DB=$(HANDOFF_DB) LIBERTY_SPEF=$(HANDOFF_RAW_SPEF) \
	       LIBERTY_SDC=$(FLOW_SDC) LIBERTY_REPORT=$$report \
	       $(PNR_RUN) flow/check_liberty.tcl > $(LIBERTY_CHECK_DIR)/block_$$corner.log 2>&1; then \
	    tail -20 $(LIBERTY_CHECK_DIR)/block_$$corner.log; failed=1; echo "FAILED: liberty $$corner"; continue; \
	  fi; \
	  $(PYTHON) flow/check_liberty.py --corner $$corner \
	      --liberty $(HANDOFF_BUILD)/$(HANDOFF_CELL)_$$corner.lib --report $$report --top $(HANDOFF_CELL) \
	      --details $(LIBERTY_CHECK_DIR)/arcs_$$corner.tsv \
	      || { failed=1; echo "FAILED: liberty $$corner"; }; \
	done; \
	exit $$failed
