# The project bench on the RTL, for single runs while the RTL or a case
# changes: make bench-rtl RUNS="modes resets"
# Each run's log is $(BENCH_DIR)/NAME.log, and the target fails unless every
# run ends with BENCH PASS. BENCH_RTL names other sources, BENCH_TB another
# bench and BENCH_CASES another case folder (as in a second checkout). The
# power-mode checks want BENCH_RESET=0, as their latches start at random
# values otherwise.

BENCH_DIR ?= $(BUILD)/bench_rtl
BENCH_RTL ?= $(VERILOG_FILES)
BENCH_TB ?= tb/mci_tb.sv
BENCH_CASES ?= tests/cases
RUNS ?= modes
BENCH_RESET ?= 2

.PHONY: bench-rtl
$(BENCH_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_TB) $(POWER_DIR)/cells.v scripts/kit_models.sv
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(REPORT_THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	    --x-initial unique --x-assign unique --top-module mci_tb -Mdir $(BENCH_DIR)/obj -o bench \
	    $(POWER_DIR)/cells.v scripts/kit_models.sv $(SRAM_MODELS) $(BENCH_RTL) $(BENCH_TB) \
	    > $(BENCH_DIR)/build.log 2>&1 || { grep -m 20 Error $(BENCH_DIR)/build.log; exit 1; }

bench-rtl: $(BENCH_DIR)/obj/bench
	status=0; for run in $(RUNS); do \
	    $(BENCH_DIR)/obj/bench +test=$$run +cases=$(abspath $(BENCH_CASES))/ +period_ns=9.615 \
	        +verilator+rand+reset+$(BENCH_RESET) $(BENCH_ARGS) > $(BENCH_DIR)/$$run.log 2>&1; \
	    if grep -q "^BENCH PASS" $(BENCH_DIR)/$$run.log && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$run.log; then echo "$$run: BENCH PASS"; \
	    else echo "$$run: FAIL"; grep -m 8 -i "mismatch\|error\|fail" $(BENCH_DIR)/$$run.log; status=1; fi; \
	done; exit $$status
