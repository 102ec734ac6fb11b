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
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: all synth place check-floorplan cts route gds FORCE
all: place

# Content keys
# A stage is redone when the content of its inputs changes, whatever their
# dates, since every checkout is laid anew. Each key hashes the stage's own
# inputs and the key of the stage before it.
key = $(firstword $(shell { echo '$(1)'; cat $(2) /dev/null; } | sha256sum))

KEY_synth := $(call key,$(SLOW_LIB_FILES) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),$(VERILOG_FILES) $(SDC_FILES) tools/synth.tcl)
KEY_floorplan := $(call key,$(KEY_synth),flow/config.mk flow/outline.tcl flow/pad_ring.tcl flow/tracks.tcl flow/routing_layers.tcl)
KEY_macro := $(call key,$(KEY_floorplan),flow/macro_place.tcl flow/regions.tcl)
KEY_tapcell := $(call key,$(KEY_macro),flow/tapcell.tcl)
KEY_pdn := $(call key,$(KEY_tapcell),flow/pdn.tcl)
KEY_place := $(call key,$(KEY_pdn),)
KEY_check := $(call key,$(KEY_place),flow/place_report.tcl scripts/check_floorplan.tcl)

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

# Later stages
# These run the flow's own targets on the placed design. The files that the
# Makefile above keeps current are passed as old, so the flow rebuilds
# nothing before global placement.
ORFS_DONE = $(foreach file,$(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(FOOTPRINT_TCL) \
            $(MACRO_PLACEMENT_TCL) $(TAPCELL_TCL) $(PDN_TCL),-o $(file))

cts: place
	$(ORFS) $(ORFS_DONE) cts

route: cts
	$(ORFS) $(ORFS_DONE) route

gds: route
	$(ORFS) $(ORFS_DONE) finish
