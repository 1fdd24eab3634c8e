# =============================================================================
# scan.mk : shift simulation of the stitched scan chains
# =============================================================================

PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
SCAN_NETLIST   ?= $(FLOW_BUILD)/place/$(FLOW_TOP).v
SCAN_REPORT    ?= build/flow/place/scan_chains.rpt
SCAN_BUILD     ?= build/scan
SCAN_THREADS   ?= 4
# A chain number here runs the check on a copy with that chain broken
SCAN_BREAK     ?=

# =============================================================================
# Cell models
# =============================================================================

# Models of every Vt come from the typical Liberty files. Only flops,
# buffers, inverters and tie cells keep their function: every other cell is
# an empty box, because shift uses none of them, and a chain or clock that
# ran through one would read 0 and fail. Clock gates have no function in
# Liberty, so every size and Vt of them takes the testbench's model under its
# own name. The physical-only cells take the kit's empty modules.
SCAN_LIBS := $(foreach vt,RVT LVT SLVT,\
               $(foreach group,AO_$(vt)_TT_nldm_211120 INVBUF_$(vt)_TT_nldm_220122 \
                               OA_$(vt)_TT_nldm_211120 SIMPLE_$(vt)_TT_nldm_211120,\
                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
               $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
SCAN_KEPT   := BUF* INV* HB* CKINV* TIE* SDFH* DFF*
SCAN_MODELS := $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/boxes.v $(SCAN_BUILD)/clock_gates.v \
               $(PLATFORM_DIR)/verilog/stdcell/empty.v tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv

$(SCAN_BUILD)/cells.v $(SCAN_BUILD)/boxes.v &: $(SCAN_LIBS)
	mkdir -p $(SCAN_BUILD)
	yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) \
	    blackbox =* $(foreach pattern,$(SCAN_KEPT),=$(pattern) %d); \
	    write_verilog -noattr $(SCAN_BUILD)/cells.v; write_verilog -noattr -blackboxes $(SCAN_BUILD)/boxes.v" \
	    > $(SCAN_BUILD)/cells.log 2>&1 || { tail -5 $(SCAN_BUILD)/cells.log; exit 1; }

$(SCAN_BUILD)/clock_gates.v: tb/models/icg_cell.sv $(filter %SEQ_RVT_TT_nldm_220123.lib,$(SCAN_LIBS))
	mkdir -p $(SCAN_BUILD)
	for cell in $$(sed -n 's/^ *cell (\(ICG[A-Za-z0-9]*\)_ASAP7_75t_R).*/\1/p' $(word 2,$^)); do \
	    for vt in R L SL; do sed "s/ICGx1_ASAP7_75t_L/$${cell}_ASAP7_75t_$$vt/" $<; done; \
	done > $@
	grep -q ICGx1_ASAP7_75t_L $@

# =============================================================================
# Shift check
# =============================================================================

.PHONY: scan-shift

scan-shift: $(SCAN_MODELS) tests/scan/scan_shift_tb.sv
	test -f $(SCAN_NETLIST) && test -f $(SCAN_REPORT)
	rm -rf $(SCAN_BUILD)/obj
	if [ -n "$(SCAN_BREAK)" ]; then \
	    tclsh tests/scan/break_chain.tcl $(SCAN_NETLIST) $(SCAN_BREAK) $(SCAN_BUILD)/netlist.v; \
	else cp $(SCAN_NETLIST) $(SCAN_BUILD)/netlist.v; fi
	verilator --binary --timing -j $(SCAN_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -CFLAGS -O0 --top-module scan_shift_tb -Mdir $(SCAN_BUILD)/obj -o scan_shift_tb \
	    $(SCAN_MODELS) $(SCAN_BUILD)/netlist.v tests/scan/scan_shift_tb.sv \
	    > $(SCAN_BUILD)/build.log 2>&1 || { grep -m 10 '%Error' $(SCAN_BUILD)/build.log; exit 1; }
	./$(SCAN_BUILD)/obj/scan_shift_tb \
	    $$(awk 'NR > 1 { printf "+length%d=%d ", $$1, $$2 }' $(SCAN_REPORT)) > $(SCAN_BUILD)/shift.log 2>&1; \
	    grep '^chain' $(SCAN_BUILD)/shift.log; grep -q '^SCAN PASS' $(SCAN_BUILD)/shift.log
