# =============================================================================
# lane_proof.mk : chain of equivalence proofs of the collide lane
# =============================================================================

# Each step proves one design of the chain equal to the one before it. The
# first design is the lane as released, the last the lane of rtl/ with the
# shared force module, seen through a harness with the release's ports.
LANE_PROOF_DIR   = $(realpath $(BUILD))/lane_proof
LANE_PROOF_WALL ?= 600
LANE_PROOF_COMMON := rtl/clock_gate.sv

# name, golden top, golden files, candidate top, candidate files
# force_shared: the released lane against the lane of rtl/ fed by the shared
# force unit. The latency is the same and every register keeps its value,
# so the step proves both equal cycle by cycle after power-up settles.
LANE_PROOF_STEPS := \
  force_shared:release_unit:proof/collide_lane/step0_release.sv+proof/collide_lane/release_unit.sv:lane_unit:rtl/force_constants.sv+rtl/collide_lane.sv+proof/collide_lane/lane_unit.sv

lane_proof_field = $(subst +, ,$(word $(2),$(subst :, ,$(1))))
lane_proof_name  = $(word 1,$(subst :, ,$(1)))

LANE_PROOF_LIBS = $(subst $(tools_space),$(tools_comma) ,$(strip $(EQUIV_LIBS)))

# One step: references of both designs, the candidate's netlist, then the
# golden against that netlist and the candidate's own reference against it.
# Only exit 0 of the checker passes.
define lane_proof_rule
.PHONY: lane-proof-$(call lane_proof_name,$(1))
lane-proof-$(call lane_proof_name,$(1)): lane-proof-folder
	rm -rf $$(LANE_PROOF_DIR)/$(call lane_proof_name,$(1))
	mkdir -p $$(LANE_PROOF_DIR)/$(call lane_proof_name,$(1))/in
	$$(SYNTH_TOOL) ref --top $(call lane_proof_field,$(1),2) $$(foreach lib,$$(EQUIV_LIBS),--lib $$(lib)) \
	    -o $$(LANE_PROOF_DIR)/$(call lane_proof_name,$(1))/in/golden.v \
	    $$(LANE_PROOF_COMMON) $(call lane_proof_field,$(1),3) > /dev/null
	$$(SYNTH_TOOL) ref --top $(call lane_proof_field,$(1),4) $$(foreach lib,$$(EQUIV_LIBS),--lib $$(lib)) \
	    -o $$(LANE_PROOF_DIR)/$(call lane_proof_name,$(1))/in/candidate.v \
	    $$(LANE_PROOF_COMMON) $(call lane_proof_field,$(1),5) > /dev/null
	$$(SYNTH_TOOL) tools/lane_proof.tcl $$(LANE_PROOF_DIR)/$(call lane_proof_name,$(1))/in/candidate_net.v \
	    $(call lane_proof_field,$(1),4) $$(LANE_PROOF_COMMON) $(call lane_proof_field,$(1),5) \
	    > $$(LANE_PROOF_DIR)/$(call lane_proof_name,$(1))/synth.log 2>&1
	for role in golden candidate; do \
	  top=$$$$([ $$$$role = golden ] && echo $(call lane_proof_field,$(1),2) || echo $(call lane_proof_field,$(1),4)); \
	  sed -e "s|@GOLDEN@|$$$$role|g" -e "s|@GOLDEN_TOP@|$$$$top|" \
	      -e 's|@CANDIDATE_TOP@|$(call lane_proof_field,$(1),4)|' \
	      -e 's|@WALL@|$$(LANE_PROOF_WALL)|' -e 's|@THREADS@|$$(THREADS)|' \
	      -e 's|@LIBS@|$$(LANE_PROOF_LIBS)|' \
	      tools/lane_proof.yaml > $$(LANE_PROOF_DIR)/$(call lane_proof_name,$(1))/$$$$role.yaml; \
	done
	cd $$(LANE_PROOF_DIR)/$(call lane_proof_name,$(1)) && for role in golden candidate; do \
	  $$(EQUIV_TOOL) --config $$$$role.yaml > $$$$role.log 2>&1; status=$$$$?; \
	  echo "$(call lane_proof_name,$(1)) $$$$role: $$$$(grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' $$$$role.log | tail -1)"; \
	  [ $$$$status -eq 0 ] || exit 1; \
	done
endef

# The build folder has to exist before LANE_PROOF_DIR resolves it.
.PHONY: lane-proof-folder
lane-proof-folder:
	mkdir -p $(BUILD)

$(foreach step,$(LANE_PROOF_STEPS),$(eval $(call lane_proof_rule,$(step))))

# The steps are independent, so make -j runs them side by side.
.PHONY: lane-proof
lane-proof: $(foreach step,$(LANE_PROOF_STEPS),lane-proof-$(call lane_proof_name,$(step)))
	@echo "lane-proof: $(words $(LANE_PROOF_STEPS)) steps proven"
