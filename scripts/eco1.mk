# Release 2.1: the first functional ECO, on release 2.0's routed layout

# The patch set in eco/ is applied to a copy of the sources under
# build/eco1/src, which sign-off runs in full as mci_chip_eco1. The frozen
# sources and every base stage stay as they are.
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco1
ECO1_FINAL := $(BUILD)/mci_chip_eco1/final
ECO1_PATCHES := eco/series $(addprefix eco/,$(shell grep -v '^\#' eco/series))
ECO1_SOURCES := design.json $(shell find rtl tb tests model doc -type f | LC_ALL=C sort)

KEY_eco1_copy := $(call key,eco1 copy,$(ECO1_PATCHES) scripts/eco_copy.py $(ECO1_SOURCES))
KEY_eco1_synth := $(call key,$(KEY_synth) $(KEY_eco1_copy),tools/synth.tcl)
KEY_eco1_limit := $(call key,$(SLOW_LIB_FILES),eco/output_limit.v tools/synth_block.tcl)
KEY_eco1_layout := $(call key,$(KEY_gds) $(KEY_eco1_limit),flow/eco_limit.tcl flow/eco_extract.tcl)
KEY_eco1_gds := $(call key,$(KEY_eco1_layout),scripts/seal_and_fill.py scripts/layout_image.tcl)

.PHONY: eco1-copy eco1-synth eco1-layout eco1-gds

# Patched copy of the sources
eco1-copy: $(ECO1_SRC)/design.json

$(ECO1_SRC)/design.json: $(KEYS)/eco1_copy.key
	python3 scripts/eco_copy.py --out $(ECO1_SRC)

# Resynthesis of the patched copy, the reference for equivalence
eco1-synth: $(ECO1)/synth/mci_chip.v

$(ECO1)/synth/mci_chip.v: $(KEYS)/eco1_synth.key $(ECO1_SRC)/design.json
	mkdir -p $(@D)
	$(SYNTH_CMD) $(@D) $$(ls $(CURDIR)/$(ECO1_SRC)/rtl/*.v | LC_ALL=C sort) > $(@D)/synth.log 2>&1 \
	    || { tail -30 $(@D)/synth.log; exit 1; }

# The limit alone, with the chip's library
$(ECO1)/limit/output_limit.v: $(KEYS)/eco1_limit.key
	mkdir -p $(@D)
	$(BLOCK_SYNTH_CMD) output_limit eco/output_limit.v $@ > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

# ECO stage on release 2.0's final database
eco1-layout: $(ECO1_RESULTS)/6_1_fill.odb

$(ECO1_RESULTS)/6_1_fill.odb: $(KEYS)/eco1_layout.key $(FINAL)/mci_chip.gds $(ECO1)/limit/output_limit.v
	rm -f $@
	mkdir -p $(@D)
	ECO_START_ODB=$(RESULTS)/6_final.odb ECO_START_SDC=$(RESULTS)/6_final.sdc \
	    ECO_LIMIT_NETLIST=$(CURDIR)/$(ECO1)/limit/output_limit.v TYPICAL_LIB_FILES="$(TYPICAL_LIBS)" \
	    $(ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(CURDIR)/flow/eco_limit.tcl RUN_LOG_NAME_STEM=6_eco_limit
	cp $(RESULTS)/6_final.sdc $(@D)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(@D)/6_final.sdc

# Final views, GDS with seal ring and fill, and a picture
eco1-gds: $(ECO1_FINAL)/mci_chip.gds

$(ECO1_FINAL)/mci_chip.gds: $(KEYS)/eco1_gds.key $(ECO1_RESULTS)/6_1_fill.odb
	rm -f $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=eco1 do-6_report do-gds
	mkdir -p $(ECO1_FINAL)
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_FINAL)/mci_chip.def
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_FINAL)/mci_chip.v
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO1_FINAL)/mci_chip.sdc
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r scripts/seal_and_fill.py \
	    -rd input=$(ECO1_RESULTS)/6_final.gds -rd output=$@.partial -rd die="$(DIE_AREA)" \
	    > $(ECO1_FINAL)/seal_and_fill.log 2>&1 || { tail -20 $(ECO1_FINAL)/seal_and_fill.log; exit 1; }
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO1_FINAL)/mci_chip.def IMAGE_FILE=$(ECO1_FINAL)/mci_chip.png \
	    openroad -no_splash -exit scripts/layout_image.tcl > $(ECO1_FINAL)/layout_image.log 2>&1
	mv $@.partial $@

# Own checks on the ECO layout
# The same checks as on the frozen chip, on the ECO's netlist and DEF, with
# the copy's design file and bench, into build/eco1/checks. The pin list
# must come out as the frozen chip's.
ECO1_CHECK_VARS = CHECK_LAYOUT=$(BUILD)/mci_chip_eco1 CHECK_OUT=$(ECO1)/checks CHECK_DESIGN=$(ECO1_SRC)/design.json \
    CHECK_BENCH=$(ECO1_SRC)/tb/mci_tb.sv SIGNOFF_FULL=$(CI_OUT)/eco1_full PIN_LIST_FILE=$(ECO1)/checks/reports/pins.rst
ECO1_CHECKS = scan-sim reset-sim check-signal-layers power clocks pins handoff ir

.PHONY: eco1-checks eco1-%
eco1-checks: $(ECO1_FINAL)/mci_chip.gds $(ECO1_SRC)/design.json
	status=0; $(MAKE) --no-print-directory -k $(ECO1_CHECK_VARS) $(ECO1_CHECKS) || status=1; \
	cmp doc/pins.rst $(ECO1)/checks/reports/pins.rst || { echo "the ECO layout's pin list differs from the frozen chip's"; status=1; }; \
	exit $$status

# One own check on the ECO layout, as make eco1-power
eco1-%: $(ECO1_FINAL)/mci_chip.gds $(ECO1_SRC)/design.json
	$(MAKE) --no-print-directory $(ECO1_CHECK_VARS) $*

# Locked cases against the copy's: only limited samples may differ. The
# planted run moves one sample that the limit keeps, and must fail.
.PHONY: eco1-compare-cases eco1-compare-cases-bad
eco1-compare-cases: $(ECO1_SRC)/design.json
	python3 scripts/compare_cases.py --copy $(ECO1_SRC)/tests/cases

eco1-compare-cases-bad: $(ECO1_SRC)/design.json
	python3 scripts/compare_cases.py --copy $(ECO1_SRC)/tests/cases --plant; test $$? -eq 1

# The new case on the frozen RTL
# The copy's bench runs the case "reserved" on release 2.0's RTL, which must
# fail in every frame of the case. Errors are counted by frame, with the mode
# that the case sets in each.
ECO1_CASE_DIR = $(ECO1)/case_frozen
ECO1_CASE_MODES = convert pass-through-previous pass-through-next convert

.PHONY: eco1-case-frozen
eco1-case-frozen: $(ECO1_SRC)/design.json $(POWER_DIR)/cells.v scripts/kit_models.sv
	mkdir -p $(ECO1_CASE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(REPORT_THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	    --x-initial unique --x-assign unique --top-module mci_tb -Mdir $(ECO1_CASE_DIR)/obj -o bench \
	    $(POWER_DIR)/cells.v scripts/kit_models.sv $(SRAM_MODELS) $(VERILOG_FILES) $(ECO1_SRC)/tb/mci_tb.sv \
	    > $(ECO1_CASE_DIR)/build.log 2>&1 || { grep -m 20 Error $(ECO1_CASE_DIR)/build.log; exit 1; }
	$(ECO1_CASE_DIR)/obj/bench +test=reserved +period_ns=9.615 +report_limit=100000 +verilator+rand+reset+2 \
	    > $(ECO1_CASE_DIR)/reserved.log 2>&1; test $$? -le 1
	python3 scripts/case_errors.py $(ECO1_CASE_DIR)/reserved.log --case $(ECO1_SRC)/tests/cases/reserved \
	    --modes $(ECO1_CASE_MODES) | tee $(ECO1_CASE_DIR)/reserved.rpt
	python3 scripts/case_errors.py $(ECO1_CASE_DIR)/reserved.log --case $(ECO1_SRC)/tests/cases/reserved \
	    --modes $(ECO1_CASE_MODES) --each-frame-fails > /dev/null
