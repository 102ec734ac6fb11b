# Reports on the final layout: power by workload, clock tree and pin list

BUILD ?= build
REPORT_DIR = $(CHECK_OUT)/reports
FINAL_VIEWS = $(CHECK_LAYOUT)/final
REPORT_THREADS ?= 4
OPENROAD_REPORT = openroad -no_init -no_splash -exit

REPORT_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
IO_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
TYPICAL_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(IO_VIEWS)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
               $(foreach ram,$(RAM_MACROS),$(SRAM_VIEWS)/lib/$(ram)_typ_1p20V_25C.lib)

.PHONY: power power-doc power-gating clocks pins

# The final views come with the GDS
$(FINAL_VIEWS)/mci_chip.def $(FINAL_VIEWS)/mci_chip.sdc $(FINAL_VIEWS)/mci_chip.v: $(FINAL_VIEWS)/mci_chip.gds

# Copy of the final views
# The flow may write new final views while the reports run, so every
# report reads one copy, taken at once.
REPORT_VIEWS = $(REPORT_DIR)/views

$(REPORT_VIEWS)/mci_chip.v $(REPORT_VIEWS)/mci_chip.def $(REPORT_VIEWS)/mci_chip.sdc &: \
        $(FINAL_VIEWS)/mci_chip.v $(FINAL_VIEWS)/mci_chip.def $(FINAL_VIEWS)/mci_chip.sdc
	mkdir -p $(REPORT_VIEWS)
	cp $^ $(REPORT_VIEWS)/

# Extraction of the final layout, read by the power and clock reports
REPORT_SPEF = $(REPORT_DIR)/mci_chip.spef

$(REPORT_SPEF): $(REPORT_VIEWS)/mci_chip.def scripts/power_by_workload.tcl
	mkdir -p $(@D)
	POWER_RUN=extract REPORT_LEFS="$(REPORT_LEFS)" REPORT_DEF=$< REPORT_SPEF=$@.partial \
	    RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules REPORT_THREADS=$(REPORT_THREADS) \
	    $(OPENROAD_REPORT) scripts/power_by_workload.tcl > $(REPORT_DIR)/extract.log 2>&1 \
	    || { tail -20 $(REPORT_DIR)/extract.log; exit 1; }
	mv $@.partial $@

# Power by workload
# Each run is simulated twice on the final netlist, up to its window start
# and up to its window end, and the window's activity is the difference.
POWER_DIR = $(REPORT_DIR)/power
POWER_NETLIST ?= $(REPORT_VIEWS)/mci_chip.v
POWER_RUNS = workload idle passthrough passthrough_next stopping
POWER_PERIOD_NS = 9.615
POWER_SIM = $(POWER_DIR)/sim/Vmci_tb
POWER_SIM_ARGS = +period_ns=$(POWER_PERIOD_NS) +verilator+rand+reset+2 +verilator+seed+1
SRAM_MODELS = $(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(foreach ram,$(RAM_MACROS),$(SRAM_VIEWS)/verilog/$(ram).v)

# Cell models from the Liberty functions; the clock gate is modelled by hand
$(POWER_DIR)/cells.v:
	mkdir -p $(@D)
	yosys -q -l $(POWER_DIR)/cells.log -p "read_liberty -ignore_miss_func $(word 1,$(TYPICAL_LIBS)); \
	    read_liberty -ignore_miss_func $(word 2,$(TYPICAL_LIBS)); write_verilog -noattr $@"

$(POWER_SIM): $(POWER_NETLIST) $(POWER_DIR)/cells.v scripts/kit_models.sv scripts/power_by_workload.sv scripts/power_by_workload.cpp \
        $(CHECK_BENCH)
	verilator --cc --exe --build -j $(REPORT_THREADS) --timing --trace-saif --trace-underscore \
	    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
	    --top-module mci_tb -Mdir $(POWER_DIR)/sim -o Vmci_tb \
	    $(POWER_DIR)/cells.v scripts/kit_models.sv scripts/power_by_workload.sv $(SRAM_MODELS) $(POWER_NETLIST) $(CHECK_BENCH) \
	    $(CURDIR)/scripts/power_by_workload.cpp > $(POWER_DIR)/sim.log 2>&1 || { grep -m 20 Error $(POWER_DIR)/sim.log; exit 1; }

$(POWER_DIR)/%.to_start.saif: $(POWER_SIM)
	$(POWER_SIM) +test=$* $(POWER_SIM_ARGS) +saif=$@.partial +until=start > $(POWER_DIR)/$*.start.log 2>&1 \
	    || { tail -5 $(POWER_DIR)/$*.start.log; exit 1; }
	mv $@.partial $@

$(POWER_DIR)/%.to_end.saif: $(POWER_SIM)
	$(POWER_SIM) +test=$* $(POWER_SIM_ARGS) +saif=$@.partial +until=end +enables=$(POWER_DIR)/$*.enables \
	    > $(POWER_DIR)/$*.log 2>&1 || { tail -5 $(POWER_DIR)/$*.log; exit 1; }
	mv $@.partial $@

$(POWER_DIR)/%.window.saif: $(POWER_DIR)/%.to_start.saif $(POWER_DIR)/%.to_end.saif scripts/power_by_workload.py
	python3 scripts/power_by_workload.py window --run $* --before $(POWER_DIR)/$*.to_start.saif \
	    --until $(POWER_DIR)/$*.to_end.saif --start-log $(POWER_DIR)/$*.start.log --end-log $(POWER_DIR)/$*.log --out $@

$(POWER_DIR)/%.power: $(POWER_DIR)/%.window.saif $(REPORT_SPEF) $(REPORT_VIEWS)/mci_chip.sdc scripts/power_by_workload.tcl
	POWER_RUN=$* POWER_SAIF=$< POWER_OUT=$@.partial POWER_INSTANCES=$(POWER_DIR)/$*.instances \
	    REPORT_LEFS="$(REPORT_LEFS)" \
	    TYPICAL_LIBS="$(TYPICAL_LIBS)" REPORT_DEF=$(REPORT_VIEWS)/mci_chip.def \
	    REPORT_SDC=$(REPORT_VIEWS)/mci_chip.sdc REPORT_SPEF=$(REPORT_SPEF) REPORT_THREADS=1 \
	    $(OPENROAD_REPORT) scripts/power_by_workload.tcl > $(POWER_DIR)/$*.power.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/$*.power.log; exit 1; }
	mv $@.partial $@

$(POWER_DIR)/gating.tsv: $(POWER_NETLIST) scripts/power_by_workload.py
	mkdir -p $(@D)
	python3 scripts/power_by_workload.py gating --netlist $< --liberty $(TYPICAL_LIBS) --out $@

# The breakdown by unit and clock tree is written first, so that it is
# there to read when a limit is missed.
power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power) $(POWER_DIR)/gating.tsv
	python3 scripts/power_by_workload.py breakdown --dir $(POWER_DIR) --runs $(POWER_RUNS) \
	    --netlist $(POWER_NETLIST) --liberty $(TYPICAL_LIBS) --out $(POWER_DIR)/breakdown.rpt > /dev/null
	echo "the layout of commit $$(git rev-parse --short HEAD)$$(git status --porcelain -- rtl flow constraints tools | grep -q . && echo ' with local changes')" \
	    > $(POWER_DIR)/source.txt
	python3 scripts/power_by_workload.py report --dir $(POWER_DIR) --runs $(POWER_RUNS) \
	    --period-ns $(POWER_PERIOD_NS) --out $(POWER_DIR)/power.rpt

# Tables of the power document from the last power run
power-doc: $(POWER_DIR)/power.rpt $(POWER_DIR)/source.txt scripts/power_doc.py
	python3 scripts/power_doc.py --report $(POWER_DIR)/power.rpt --source $(POWER_DIR)/source.txt \
	    --out doc/power_figures.rst

.PRECIOUS: $(POWER_DIR)/%.window.saif

# The gated-flop share alone, with the clock gate that POWER_BYPASS names
# replaced by a buffer (tests/cases/power_gate_bypass), or with the clock of
# the flop that POWER_TIE names tied low (tests/cases/gating_bad)
power-gating: $(POWER_NETLIST)
	mkdir -p $(POWER_DIR)
	python3 scripts/power_by_workload.py gating --check --netlist $(POWER_NETLIST) --liberty $(TYPICAL_LIBS) \
	    $(if $(POWER_BYPASS),--bypass $(POWER_BYPASS)) $(if $(POWER_TIE),--tie-clock $(POWER_TIE)) \
	    --out $(POWER_DIR)/gating_check.tsv

# Clock tree at the slow and fast corners
clocks: $(REPORT_SPEF) scripts/clock_report.tcl
	REPORT_LEFS="$(REPORT_LEFS)" SLOW_LIBS="$(SLOW_LIB_FILES)" FAST_LIBS="$(FAST_LIB_FILES)" \
	    REPORT_DEF=$(REPORT_VIEWS)/mci_chip.def REPORT_SDC=$(REPORT_VIEWS)/mci_chip.sdc \
	    REPORT_SPEF=$(REPORT_SPEF) REPORT_THREADS=$(REPORT_THREADS) CLOCK_REPORT=$(REPORT_DIR)/clocks.rpt \
	    $(OPENROAD_REPORT) scripts/clock_report.tcl > $(REPORT_DIR)/clocks.log 2>&1 \
	    || { tail -20 $(REPORT_DIR)/clocks.log; exit 1; }
	cat $(REPORT_DIR)/clocks.rpt

# Pin list from the final DEF
pins: $(REPORT_VIEWS)/mci_chip.def scripts/pin_list.tcl
	mkdir -p $(REPORT_DIR)
	REPORT_LEFS="$(REPORT_LEFS)" REPORT_DEF=$< PIN_LIST=$(PIN_LIST_FILE) \
	    $(OPENROAD_REPORT) scripts/pin_list.tcl > $(REPORT_DIR)/pins.log 2>&1 || { tail -20 $(REPORT_DIR)/pins.log; exit 1; }
	tail -4 $(REPORT_DIR)/pins.log
