# =============================================================================
# lane_forms.mk : unit synthesis and checks of the lane sketches
# =============================================================================

LANE_FORMS_DIR     = $(FLOW_BUILD)/lane_forms
LANE_FORMS_SDC    := proof/lane_forms/lane_forms.sdc
LANE_FORMS_COMMON := rtl/clock_gate.sv rtl/force_constants.sv
LANE_FORMS_LANES  := 0 1 2 3 4
LANE_FORMS_WALL   ?= 600

# name, top, parameters beside LANE, files
# release: the lane of rtl/ in the harness of the lane proof
# squares: cu^2 from the per-node terms of node_squares
# late: the population read from the node copies of population_delay
# both: the two together
LANE_FORMS := \
  release:lane_unit:-:rtl/collide_lane.sv+proof/collide_lane/lane_unit.sv \
  squares:squares_unit:-:proof/lane_forms/collide_lane_form.sv+proof/lane_forms/node_squares.sv+proof/lane_forms/squares_unit.sv \
  late:late_unit:-:proof/lane_forms/collide_lane_form.sv+proof/lane_forms/population_delay.sv+proof/lane_forms/late_unit.sv \
  both:late_unit:SHARED_SQUARES=1:proof/lane_forms/collide_lane_form.sv+proof/lane_forms/node_squares.sv+proof/lane_forms/population_delay.sv+proof/lane_forms/late_unit.sv

# The shared units are built alone, so that no output that lane 0 leaves
# unread is dropped.
LANE_FORMS_SHARED := \
  node_squares:proof/lane_forms/node_squares.sv \
  population_delay:proof/lane_forms/population_delay.sv

lane_forms_field = $(subst +, ,$(word $(2),$(subst :, ,$(1))))
lane_forms_name  = $(word 1,$(subst :, ,$(1)))
lane_forms_parameters = $(if $(filter -,$(call lane_forms_field,$(1),3)),LANE=$(2),LANE=$(2)$(tools_comma)$(call lane_forms_field,$(1),3))

# =============================================================================
# Syntheses
# =============================================================================

# form, lane
define lane_forms_rule
$$(LANE_FORMS_DIR)/$(call lane_forms_name,$(1))_lane$(2)/units.csv: $$(LANE_FORMS_COMMON) $(call lane_forms_field,$(1),4) $$(LANE_FORMS_SDC) tools/synth_lane_forms.tcl
	rm -rf $$(@D) && mkdir -p $$(@D)
	timeout $$(LANE_FORMS_WALL) $$(SYNTH_TOOL) tools/synth_lane_forms.tcl $$(@D) $(call lane_forms_field,$(1),2) \
	    $$(LANE_FORMS_SDC) $(call lane_forms_parameters,$(1),$(2)) $$(LANE_FORMS_COMMON) $(call lane_forms_field,$(1),4) \
	    > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
endef

# unit
define lane_forms_shared_rule
$$(LANE_FORMS_DIR)/$(call lane_forms_name,$(1))/units.csv: rtl/clock_gate.sv $(call lane_forms_field,$(1),2) $$(LANE_FORMS_SDC) tools/synth_lane_forms.tcl
	rm -rf $$(@D) && mkdir -p $$(@D)
	timeout $$(LANE_FORMS_WALL) $$(SYNTH_TOOL) tools/synth_lane_forms.tcl $$(@D) $(call lane_forms_name,$(1)) \
	    $$(LANE_FORMS_SDC) - rtl/clock_gate.sv $(call lane_forms_field,$(1),2) \
	    > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
endef

$(foreach form,$(LANE_FORMS),$(foreach lane,$(LANE_FORMS_LANES),$(eval $(call lane_forms_rule,$(form),$(lane)))))
$(foreach unit,$(LANE_FORMS_SHARED),$(eval $(call lane_forms_shared_rule,$(unit))))

LANE_FORMS_RESULTS := \
  $(foreach form,$(LANE_FORMS),$(foreach lane,$(LANE_FORMS_LANES),$(LANE_FORMS_DIR)/$(call lane_forms_name,$(form))_lane$(lane)/units.csv)) \
  $(foreach unit,$(LANE_FORMS_SHARED),$(LANE_FORMS_DIR)/$(call lane_forms_name,$(unit))/units.csv)

# =============================================================================
# Table
# =============================================================================

# One line per build: the lane instance, or the shared unit alone, with its
# registers and cells, and the worst slack of the build.
.PHONY: lane-forms
lane-forms: $(LANE_FORMS_RESULTS)
	@for csv in $(LANE_FORMS_RESULTS); do \
	  build=$$(basename $$(dirname $$csv)); \
	  unit=$$(case $$build in *_lane*) echo u_collide_lane;; *) echo top;; esac); \
	  slack=$$(awk '/^worst slack/ {print $$3}' $$(dirname $$csv)/synth.log); \
	  awk -F, -v build=$$build -v unit=$$unit -v slack=$$slack \
	      '$$1 == unit {printf "%-22s %9d %9d %12s\n", build, $$2, $$4, slack}' $$csv; \
	done | tee $(LANE_FORMS_DIR)/summary.txt | \
	awk 'BEGIN {printf "%-22s %9s %9s %12s\n", "build", "registers", "cells", "slack (ps)"} {print}'

# =============================================================================
# Checks against the released lane
# =============================================================================

# Random nodes through every lane of every form beside the released lane
LANE_FORMS_SIM_FILES := tb/models/icg_cell.sv $(LANE_FORMS_COMMON) rtl/collide_lane.sv \
                        proof/collide_lane/lane_unit.sv proof/lane_forms/collide_lane_form.sv \
                        proof/lane_forms/node_squares.sv proof/lane_forms/population_delay.sv \
                        proof/lane_forms/squares_unit.sv proof/lane_forms/late_unit.sv \
                        proof/lane_forms/lane_forms_tb.sv
LANE_FORMS_SEEDS ?= 1 2 3
LANE_FORMS_NODES ?= 50000

.PHONY: lane-forms-sim
lane-forms-sim: $(LANE_FORMS_SIM_FILES)
	mkdir -p $(LANE_FORMS_DIR)/sim
	for seed in $(LANE_FORMS_SEEDS); do \
	  poppy sim --top lane_forms_tb --timescale 1ns/1ps $(LANE_FORMS_SIM_FILES) \
	      +seed=$$seed +nodes=$(LANE_FORMS_NODES) > $(LANE_FORMS_DIR)/sim/seed_$$seed.log 2>&1; \
	  tail -2 $(LANE_FORMS_DIR)/sim/seed_$$seed.log; \
	  grep -q 'LANE FORMS PASS' $(LANE_FORMS_DIR)/sim/seed_$$seed.log || exit 1; \
	done

# Equivalence of the squares form with the released lane, as a step of the
# lane proof chain (make lane-proof-node_squares)
LANE_FORMS_PROOF_STEPS := \
  node_squares:lane_unit:rtl/force_constants.sv+rtl/collide_lane.sv+proof/collide_lane/lane_unit.sv:squares_unit:rtl/force_constants.sv+proof/lane_forms/collide_lane_form.sv+proof/lane_forms/node_squares.sv+proof/lane_forms/squares_unit.sv

$(foreach step,$(LANE_FORMS_PROOF_STEPS),$(eval $(call lane_proof_rule,$(step))))
