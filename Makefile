# Build of mci_chip

include tools/tools.mk
include flow/config.mk

BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/mci_chip.v
FLOW_WORK := $(abspath $(BUILD)/flow)
RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
REPORTS := $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
KEYS := $(BUILD)/keys

# Layout that the own checks read: the chip's without spares unless a
# stage names its own
CHECK_LAYOUT ?= $(BUILD)/mci_chip
CHECK_OUT ?= $(BUILD)
CHECK_DESIGN ?= design.json
CHECK_BENCH ?= tb/mci_tb.sv
PIN_LIST_FILE ?= doc/pins.rst
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: all synth place check-floorplan cts route eco gds FORCE
all: place

# Content keys
# A stage is redone when the content of its inputs changes, whatever their
# dates, since every checkout is laid anew. Each key hashes the stage's own
# inputs and the key of the stage before it.
key = $(firstword $(shell { echo '$(1)'; cat $(2) /dev/null; } | sha256sum))

KEY_synth := $(call key,$(SLOW_LIB_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),$(VERILOG_FILES) $(SDC_FILES) tools/synth.tcl)
KEY_floorplan := $(call key,$(KEY_synth),flow/config.mk flow/ddr_keep.tcl flow/outline.tcl flow/pad_ring.tcl flow/tracks.tcl flow/routing_layers.tcl flow/scan_replace.tcl)
KEY_macro := $(call key,$(KEY_floorplan),flow/macro_place.tcl flow/regions.tcl)
KEY_tapcell := $(call key,$(KEY_macro),flow/tapcell.tcl)
KEY_pdn := $(call key,$(KEY_tapcell),flow/pdn.tcl)
KEY_place := $(call key,$(KEY_pdn),flow/scan_stitch.tcl flow/clock_roots.tcl)
KEY_check := $(call key,$(KEY_place),flow/place_report.tcl scripts/check_floorplan.tcl)
KEY_cts := $(call key,$(KEY_place),flow/cts_repair.tcl flow/modes.tcl flow/pad_nets.tcl tools/hold_repair.tcl)
KEY_grt := $(call key,$(KEY_cts),flow/grt_repair.tcl flow/grt_reroute.tcl scripts/judge_global_route.tcl)
KEY_route := $(call key,$(KEY_grt),flow/decaps.tcl)
KEY_eco := $(call key,$(KEY_route),flow/eco.tcl flow/eco_extract.tcl flow/modes.tcl tools/hold_repair.tcl)
KEY_gds := $(call key,$(KEY_eco),scripts/seal_and_fill.py scripts/layout_image.tcl)

$(KEYS)/%.key: FORCE
	@mkdir -p $(@D)
	@echo '$(KEY_$*)' | cmp -s - $@ || echo '$(KEY_$*)' > $@

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(KEYS)/synth.key
	@test -n "$(VERILOG_FILES)" || { echo "No RTL in rtl/"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) $(SYNTH_DIR) $(VERILOG_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	tclsh flow/cells_by_unit.tcl $@ $(SLOW_LIB_FILES) > $(SYNTH_DIR)/cells_by_unit.rpt
	cat $(SYNTH_DIR)/cells_by_unit.rpt

# Floorplan
$(RESULTS)/1_synth.odb: $(KEYS)/floorplan.key $(NETLIST)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_1_floorplan.odb: $(KEYS)/floorplan.key $(RESULTS)/1_synth.odb
	$(ORFS) do-2_1_floorplan

$(RESULTS)/2_2_floorplan_macro.odb: $(KEYS)/macro.key $(RESULTS)/2_1_floorplan.odb
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(KEYS)/tapcell.key $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell

$(RESULTS)/2_4_floorplan_pdn.odb: $(KEYS)/pdn.key $(RESULTS)/2_3_floorplan_tapcell.odb
	$(ORFS) do-2_4_floorplan_pdn

# Global placement
$(RESULTS)/3_3_place_gp.odb: $(KEYS)/place.key $(RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS) do-2_floorplan do-2_floorplan.sdc do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(REPORTS)/place_checked: $(KEYS)/check.key $(RESULTS)/3_3_place_gp.odb
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_3_place_report
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_3_check_floorplan
	touch $@

place: $(REPORTS)/place_checked

# The floorplan check alone, on the placed design or on CHECK_DEF
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Mode switches
# The functional constraints read again after the test modes must equal the
# first read, here on the placed design. The bad input switches as the flow
# did before, sourcing each mode over the last, and must stop on capture's
# case analysis of rst_n.
.PHONY: check-modes check-modes-bad
MODE_CHECK_ODB ?= $(RESULTS)/3_3_place_gp.odb
MODE_CHECK = MODE_CHECK_ODB=$(MODE_CHECK_ODB) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_modes.tcl

check-modes: $(MODE_CHECK_ODB)
	MODE_CHECK_SWITCH=clean $(MODE_CHECK) RUN_LOG_NAME_STEM=check_modes

check-modes-bad: $(MODE_CHECK_ODB)
	mkdir -p $(REPORTS)
	! MODE_CHECK_SWITCH=source $(MODE_CHECK) RUN_LOG_NAME_STEM=check_modes_bad > $(REPORTS)/check_modes_bad.log 2>&1
	grep "FLW-0780" $(REPORTS)/check_modes_bad.log
	grep -F "left over: set_case_analysis 1 [get_ports {rst_n}]" $(REPORTS)/check_modes_bad.log

# Later stages
# Each runs the flow's own steps by their do- targets, so that the flow
# rebuilds nothing before them. A stage starts again when its key changes.

# Clock tree, with resizing and detailed placement ahead of it
$(RESULTS)/4_cts.odb: $(KEYS)/cts.key $(REPORTS)/place_checked
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

cts: $(RESULTS)/4_cts.odb

# Global routing, judged before detailed routing starts
$(REPORTS)/global_route_judged: $(KEYS)/grt.key $(RESULTS)/4_cts.odb
	rm -f $@
	$(ORFS) do-5_1_grt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/judge_global_route.tcl RUN_LOG_NAME_STEM=5_1_grt_judge
	touch $@

# Detailed routing and fill cells
$(RESULTS)/5_route.odb: $(KEYS)/route.key $(REPORTS)/global_route_judged
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

# Electrical ECO
# Drivers over a capacitance, slew or fanout limit on the extracted layout
# are resized and their nets routed again. The stage fails while any
# remains, and passes an unchanged layout on when there are none.
$(RESULTS)/5_4_eco.odb: $(KEYS)/eco.key $(RESULTS)/5_route.odb
	rm -f $@
	TYPICAL_LIB_FILES="$(TYPICAL_LIBS)" $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

eco: $(RESULTS)/5_4_eco.odb

# Final database, DEF and GDS, then seal ring, metal fill and a picture
FINAL := $(BUILD)/mci_chip/final
KLAYOUT_ENV = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# The ECO's layout stands in for the flow's density fill, which is unused.
$(FINAL)/mci_chip.gds: $(KEYS)/gds.key $(RESULTS)/5_4_eco.odb
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.def $(FINAL)/mci_chip.def
	cp $(RESULTS)/6_final.v $(FINAL)/mci_chip.v
	cp $(RESULTS)/6_final.sdc $(FINAL)/mci_chip.sdc
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r scripts/seal_and_fill.py \
	    -rd input=$(RESULTS)/6_final.gds -rd output=$@.partial -rd die="$(DIE_AREA)" \
	    > $(FINAL)/seal_and_fill.log 2>&1 || { tail -20 $(FINAL)/seal_and_fill.log; exit 1; }
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL)/mci_chip.def IMAGE_FILE=$(FINAL)/mci_chip.png \
	    openroad -no_splash -exit scripts/layout_image.tcl > $(FINAL)/layout_image.log 2>&1
	mv $@.partial $@

gds: $(FINAL)/mci_chip.gds

include tools/equiv.mk

# Continuous integration
# Function checks of sign-off, the flow through global placement with its
# report and floorplan check, the mode switches, equivalence of the placed
# netlist with the RTL, and sign-off's early checks on the placed DEF.
SIGNOFF = signoff run signoff/mci_chip.toml
CI_OUT = $(BUILD)/signoff

.PHONY: ci ci-function ci-early
ci: ci-function place check-modes check-modes-bad equiv ci-early

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function
	$(SPARES_SIGNOFF) --only lock,design --out $(CI_OUT)/spares_function

ci-early: place
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.def --out $(CI_OUT)/early

# Sign-off of the hand-off layout
# make signoff builds the chip to GDS, adds the spare cells and runs the
# whole sign-off of the layout with spares with its figures recorded, then
# every own check on it, which runs even when sign-off fails. The layout
# without spares keeps a target of its own. Two sign-offs side by side held
# 35 GB ahead of the decks, which add 7 GB or more each, and the kernel
# stopped one of them on the machine's 47 GB, so they are never run
# together. The recipes call make, so make -n runs them too. Runs outside
# CI.
.PHONY: signoff signoff-base own-checks
SPARES_SIGNOFF = signoff run signoff/mci_chip_eco2.toml
OWN_CHECKS = scan-sim reset-sim check-signal-layers power clocks pins handoff ir

signoff: gds eco2-gds
	mkdir -p $(CI_OUT)
	md5sum $(FINAL)/mci_chip.def $(ECO2_FINAL)/mci_chip.def | tee $(CI_OUT)/final_defs.md5
	status=0; \
	$(SPARES_SIGNOFF) --record --out $(CI_OUT)/eco2_full > $(CI_OUT)/eco2_full.log 2>&1 || status=$$?; \
	cat $(CI_OUT)/eco2_full.log; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	exit $$status

signoff-base: gds
	mkdir -p $(CI_OUT)
	status=0; \
	$(SIGNOFF) --record --out $(CI_OUT)/full > $(CI_OUT)/full.log 2>&1 || status=$$?; \
	cat $(CI_OUT)/full.log; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

own-checks:
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)
include scripts/checks.mk

# Signal wires on Metal2 to Metal5 only, on the final DEF
# Sign-off sets no top-layer limit, since its item counts the ports' pins,
# which the pad cells draw on TopMetal2; this check holds the signal wires.
.PHONY: check-signal-layers check-signal-layers-bad
check-signal-layers: $(CHECK_LAYOUT)/final/mci_chip.def
	python3 scripts/check_signal_layers.py $(CHECK_LAYOUT)/final/mci_chip.def Metal5

check-signal-layers-bad:
	! python3 scripts/check_signal_layers.py tests/cases/signal_layers_bad/wire_on_topmetal.def Metal5
include scripts/reports.mk
include scripts/handoff.mk
include scripts/ir.mk
include scripts/eco2.mk
include scripts/spares.mk
include scripts/bench.mk
