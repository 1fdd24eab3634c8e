# ============================================================================
# sim.mk : testbench and four-state simulation targets
# ============================================================================

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
SIM_DIR      ?= build/bench
SIM_RTL      := $(sort $(wildcard rtl/*.sv))
SIM_MODELS   := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/icg_cell.sv
BENCH_FILES  := tb/lbm_bench_pkg.sv tb/axis_source.sv tb/axis_sink.sv tb/ring_master.sv \
                tb/lbm_engine_tb.sv
BENCH_BINARY := $(SIM_DIR)/obj/lbm_engine_tb
BENCH_PERIOD := 0.8333

# A run is a test name, with its seed after a colon. replay_saturation forces
# nets inside the RTL, so it needs LBM_BENCH_RTL and is not a sign-off run.
BENCH_RUNS   := workload conflict_free bounce_back streams:1 ring results resets:3 errors random:1 \
                random:2 arbitration replay_saturation
BENCH_DEFINES := -DLBM_BENCH_RTL
RUN          ?= $(BENCH_RUNS)

.PHONY: bench sim-x

# ----------------------------------------------------------------------------
# Testbench: two-state build, one process per run
# ----------------------------------------------------------------------------
$(BENCH_BINARY): $(SIM_RTL) $(SIM_MODELS) $(BENCH_FILES)
	mkdir -p $(SIM_DIR)
	poppy verilate --binary --timing --build-jobs 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  $(BENCH_DEFINES) --top-module lbm_engine_tb -Mdir $(SIM_DIR)/obj -o lbm_engine_tb $^ > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/build.log; exit 1; }

# A run passes when its last line of its own is BENCH PASS and no error was
# printed. The simulator's closing report lines start with "- ".
bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(RUN); do \
	  test=$${run%%:*}; seed=$${run#*:}; \
	  args="+test=$$test"; [ "$$seed" != "$$run" ] && args="$$args +seed=$$seed"; \
	  log=$(SIM_DIR)/$$(echo $$run | tr ':' '_').log; \
	  ./$(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion' $$log; \
	  then echo "PASS $$args"; grep '^FIGURE' $$log; \
	  else echo "FAIL $$args (see $$log)"; grep -m 5 -e 'BENCH ERROR' -e '%Error' $$log; failed=1; fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Four-state check of the control outputs after reset
# ----------------------------------------------------------------------------
# XCHECK_ARGS=+bad_input drives an unknown frame bit, which must fail.
XCHECK_ARGS ?=

sim-x: $(SIM_RTL) $(SIM_MODELS) tb/xcheck_tb.sv
	mkdir -p $(SIM_DIR)
	poppy sim --top xcheck_tb --timescale 1ns/1ps $^ $(XCHECK_ARGS) > $(SIM_DIR)/xcheck.log 2>&1 \
	  || { grep -v '^ *Time:' $(SIM_DIR)/xcheck.log | tail -12; exit 1; }
	grep -q 'XCHECK PASS' $(SIM_DIR)/xcheck.log
	@echo "sim-x: no unknown control output after reset"
