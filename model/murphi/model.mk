# =============================================================================
# model.mk : model checks of bank arbitration and replay
# =============================================================================

BUILD        ?= build
MURPHI_SRC   := model/murphi
MURPHI_OUT   := $(BUILD)/murphi
MURPHI_LIMIT := 300
RUMUR_FLAGS  := --threads 2 --deadlock-detection stuck --colour off

# =============================================================================
# Runs
# =============================================================================
# Each run names its model, the rule switches it sets and the line that the
# verifier must print. The rule sets as first written must still fail with
# their counterexample, so that the checks that found them stay sharp.

MURPHI_RUNS := messages messages-index-as-written messages-untimed-queue \
               pipeline pipeline-index-as-written pipeline-age-as-written

messages.model                     := arbiter_messages
messages.edit                      :=
messages.expect                    := No error found

messages-index-as-written.model    := arbiter_messages
messages-index-as-written.edit     := -e 's/INDEX_COUNTS_READ *: true/INDEX_COUNTS_READ : false/'
messages-index-as-written.expect   := neighbor words while stage 1 is full

messages-untimed-queue.model       := arbiter_messages
messages-untimed-queue.edit        := -e 's/TIMED_QUEUE *: true/TIMED_QUEUE : false/'
messages-untimed-queue.expect      := push into a full write queue

pipeline.model                     := arbiter_pipeline
pipeline.edit                      :=
pipeline.expect                    := No error found

pipeline-index-as-written.model    := arbiter_pipeline
pipeline-index-as-written.edit     := -e 's/INDEX_COUNTS_READ *: true/INDEX_COUNTS_READ : false/'
pipeline-index-as-written.expect   := stage 1 overwritten

pipeline-age-as-written.model      := arbiter_pipeline
pipeline-age-as-written.edit       := -e 's/ENTRY_AGE_SEES_GRANT *: true/ENTRY_AGE_SEES_GRANT : false/'
pipeline-age-as-written.expect     := one older slot, holding the older node

# =============================================================================
# Targets
# =============================================================================

MURPHI_TARGETS := $(addprefix murphi-,$(MURPHI_RUNS))

.PHONY: model murphi-tool $(MURPHI_TARGETS)
.NOTPARALLEL: model

model: $(MURPHI_TARGETS)
	@echo "model: $(words $(MURPHI_RUNS)) runs as expected"

murphi-tool:
	command -v rumur > /dev/null || apt-get install -y rumur
	mkdir -p $(MURPHI_OUT)

# A run fails when the verifier runs past the limit, when the line it must
# print is missing, or when a model that must pass exits with an error.
$(MURPHI_TARGETS): murphi-%: murphi-tool
	sed -e '' $($*.edit) $(MURPHI_SRC)/$($*.model).m > $(MURPHI_OUT)/$*.m
	rumur $(RUMUR_FLAGS) --output $(MURPHI_OUT)/$*.c $(MURPHI_OUT)/$*.m
	cc -O2 -mcx16 -o $(MURPHI_OUT)/$* $(MURPHI_OUT)/$*.c -lpthread
	@status=0; \
	timeout $(MURPHI_LIMIT) $(MURPHI_OUT)/$* > $(MURPHI_OUT)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, ran past $(MURPHI_LIMIT) s"; exit 1; \
	fi; \
	if ! grep -q "$($*.expect)" $(MURPHI_OUT)/$*.log; then \
	  echo "$*: FAIL, expected \"$($*.expect)\""; tail -n 20 $(MURPHI_OUT)/$*.log; exit 1; \
	fi; \
	if [ "$($*.expect)" = "No error found" ] && [ $$status -ne 0 ]; then \
	  echo "$*: FAIL, exit status $$status"; exit 1; \
	fi; \
	echo "$*: $($*.expect), $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MURPHI_OUT)/$*.log)"
