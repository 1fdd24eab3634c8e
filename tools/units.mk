# =============================================================================
# units.mk : synthesized cells by unit
# =============================================================================

UNITS_DIR := $(FLOW_BUILD)/synth_units
UNITS_RST := $(UNITS_DIR)/units.rst
UNITS_WALL ?= 1800

.PHONY: synth-units

synth-units: $(UNITS_RST)

# The unit build is set against the flat netlist of the same sources.
$(eval $(call flow_stamp,synth_units,$(RTL_FILES) $(FLOW_SDC) tools/synth_units.tcl tools/units.mk,$(FLOW_NETLIST)))

$(UNITS_RST): $(FLOW_STAMPS)/synth_units.sha
	rm -rf $(@D) && mkdir -p $(@D)
	timeout $(UNITS_WALL) $(SYNTH_TOOL) tools/synth_units.tcl $(@D) $(FLOW_TOP) $(FLOW_SDC) $(FLOW_NETLIST) $(RTL_FILES) \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $@
