# =============================================================================
# tools.mk : synthesis, layout and proof commands
# =============================================================================

# =============================================================================
# Commands
# =============================================================================

tools_empty :=
tools_space := $(tools_empty) $(tools_empty)
tools_comma := ,

SYNTH_TOOL    ?= gatesyn
PNR_TOOL      ?= laypnr
EQUIV_TOOL    ?= eqcheck

# synthesis script: OUT_DIR TOP SDC RTL_FILES..
SYNTH_RUN      = $(SYNTH_TOOL) tools/synth.tcl
# synthesis from the spare masters alone: OUT_DIR TOP SDC MASTERS RTL_FILES..
SYNTH_SPARE_RUN = $(SYNTH_TOOL) tools/synth_eco.tcl
# layout stage script, run to its end
PNR_RUN        = $(PNR_TOOL) -exit
# the layout tool's own repair of the routed design, sourced by its ECO stage
ROUTED_REPAIR ?= tools/routed_repair.tcl
# the layout tool's hold repair on OpenROAD's wires, sourced by the stage after it
ROUTED_HOLD_REPAIR ?= tools/routed_hold_repair.tcl
# tree options of the layout tool's own: skew bounded, so that port
# registers stay near the mean arrival. At 25 ps the builder's reserve for
# routing (41 ps) used up the bound, and it balanced with 1,243 buffers where
# 30 ps gives 660 and the same 18 ps of tree skew.
PNR_CTS_OPTIONS ?= -max_skew 30

# =============================================================================
# Equivalence of the placed netlist with the RTL
# =============================================================================

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one level below.
TOOLS_ROOT    := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
EQUIV_DIR      = $(realpath $(TOOLS_ROOT)/$(FLOW_BUILD))/equiv
EQUIV_LIBS     = $(foreach vt,LVT SLVT RVT,\
                   $(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
                                   AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,\
                     $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
                   $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                 $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                 $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
EQUIV_WALL    ?= 3600

.PHONY: equiv
equiv: place
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp -r $(FLOW_BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	$(SYNTH_TOOL) ref --top $(FLOW_TOP) --remove-port scan_out \
	    $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	sed -z -e 's/,[[:space:]]*scan_out)/)/' -e 's/scan_out,[[:space:]]*//' \
	    -e 's/\n\([[:space:]]*\)output \[7:0\] scan_out;/\n\1wire [7:0] scan_out;/' \
	    $(FLOW_PLACED_NETLIST) > $(EQUIV_DIR)/in/net.v
	sed -e 's|@TOP@|$(FLOW_TOP)|g' -e 's|@WALL@|$(EQUIV_WALL)|g' -e 's|@THREADS@|$(THREADS)|g' \
	    -e 's|@LIBS@|$(subst $(tools_space),$(tools_comma) ,$(strip $(EQUIV_LIBS)))|' \
	    tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
	    status=$$?; tail -5 equiv.log; exit $$status

# =============================================================================
# Presence of the tools
# =============================================================================

.PHONY: tools-check
tools-check:
	@for command in $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) poppy; do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
	@echo "tools-check: synthesis, layout, simulation and equivalence tools found"
