# Spare-cell groups on the chip's routed layout
ECO2 := $(BUILD)/eco2
ECO2_RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco2
ECO2_REPORTS := $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/eco2
ECO2_FINAL := $(BUILD)/mci_chip_eco2/final

KEY_eco2_place := $(call key,$(KEY_gds),flow/eco_common.tcl flow/modes.tcl flow/eco_spares.tcl flow/spare_plan.py)
KEY_eco2_route := $(call key,$(KEY_eco2_place),flow/eco_spares_route.tcl flow/routing_layers.tcl flow/def_splice.py)
KEY_eco2_layout := $(call key,$(KEY_eco2_route),flow/eco_spares_finish.tcl flow/eco_extract.tcl flow/routing_layers.tcl $(NOISE_FILES))
KEY_eco2_gds := $(call key,$(KEY_eco2_layout),scripts/seal_and_fill.py scripts/layout_image.tcl scripts/spare_image.tcl scripts/spare_picture.py)

.PHONY: eco2-place eco2-route eco2-layout eco2-gds

# Plan and placement of the groups
eco2-place: $(ECO2_RESULTS)/6_2_spares_placed.def

$(ECO2_RESULTS)/6_2_spares_placed.def: $(KEYS)/eco2_place.key $(FINAL)/mci_chip.gds
	rm -f $@
	mkdir -p $(@D)
	ECO_START_ODB=$(RESULTS)/6_final.odb ECO_START_SDC=$(RESULTS)/6_final.sdc \
	    TYPICAL_LIB_FILES="$(TYPICAL_LIBS)" ECO_PLACED_DEF=$@.partial \
	    $(ORFS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(CURDIR)/flow/eco_spares.tcl RUN_LOG_NAME_STEM=6_2_spares_place
	mv $@.partial $@

# Tie nets routed alone, spliced into the placed DEF
eco2-route: $(ECO2_RESULTS)/6_3_spares_routed.def

$(ECO2_RESULTS)/6_3_spares_routed.def: $(KEYS)/eco2_route.key $(ECO2_RESULTS)/6_2_spares_placed.def
	rm -f $@ $(ECO2_RESULTS)/6_3_scratch.def
	ROUTE_DEF=$(ECO2_RESULTS)/6_2_spares_placed.def ROUTE_OUT_DEF=$(ECO2_RESULTS)/6_3_scratch.def \
	    ROUTE_DRC=$(ECO2_REPORTS)/6_3_spares_route_drc.rpt ROUTE_RELEASED=$(ECO2_REPORTS)/6_3_spares_released.txt \
	    $(ORFS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(CURDIR)/flow/eco_spares_route.tcl RUN_LOG_NAME_STEM=6_3_spares_route
	test -f $(ECO2_RESULTS)/6_3_scratch.def
	python3 flow/def_splice.py --placed $(ECO2_RESULTS)/6_2_spares_placed.def --routed $(ECO2_RESULTS)/6_3_scratch.def \
	    --drc $(ECO2_REPORTS)/6_3_spares_route_drc.rpt --prefix spare_ --nets $(ECO2_REPORTS)/6_3_spares_released.txt --out $@.partial --report $(ECO2_REPORTS)/6_3_spares_splice.rpt
	mv $@.partial $@
	rm -f $(ECO2_RESULTS)/6_3_scratch.def

# Antennas, noise, extraction and timing against the layout without spares
eco2-layout: $(ECO2_RESULTS)/6_1_fill.odb

$(ECO2_RESULTS)/6_1_fill.odb: $(KEYS)/eco2_layout.key $(ECO2_RESULTS)/6_3_spares_routed.def
	rm -f $@
	ECO_ROUTED_DEF=$(ECO2_RESULTS)/6_3_spares_routed.def ECO_START_SDC=$(RESULTS)/6_final.sdc \
	    ECO_START_DEF=$(RESULTS)/6_final.def TYPICAL_LIB_FILES="$(TYPICAL_LIBS)" NOISE_TCL="$(NOISE_TCL)" \
	    $(ORFS) FLOW_VARIANT=eco2 run RUN_SCRIPT=$(CURDIR)/flow/eco_spares_finish.tcl RUN_LOG_NAME_STEM=6_4_spares_finish
	test -f $@
	cp $(RESULTS)/6_final.sdc $(@D)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(@D)/6_final.sdc

# Final views, GDS with seal ring and fill, and a picture
eco2-gds: $(ECO2_FINAL)/mci_chip.gds

$(ECO2_FINAL)/mci_chip.gds: $(KEYS)/eco2_gds.key $(ECO2_RESULTS)/6_1_fill.odb
	rm -f $(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.def
	$(ORFS) FLOW_VARIANT=eco2 do-6_report do-gds
	mkdir -p $(ECO2_FINAL)
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL)/mci_chip.def
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_FINAL)/mci_chip.v
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO2_FINAL)/mci_chip.sdc
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r scripts/seal_and_fill.py \
	    -rd input=$(ECO2_RESULTS)/6_final.gds -rd output=$@.partial -rd die="$(DIE_AREA)" \
	    > $(ECO2_FINAL)/seal_and_fill.log 2>&1 || { tail -20 $(ECO2_FINAL)/seal_and_fill.log; exit 1; }
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO2_FINAL)/mci_chip.def IMAGE_FILE=$(ECO2_FINAL)/mci_chip.png \
	    openroad -no_splash -exit scripts/layout_image.tcl > $(ECO2_FINAL)/layout_image.log 2>&1
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO2_FINAL)/mci_chip.def IMAGE_FILE=$(ECO2_FINAL)/die.png IMAGE_WIDTH=1000 \
	    openroad -no_splash -exit scripts/spare_image.tcl > $(ECO2_FINAL)/spare_image.log 2>&1
	klayout -zz -r scripts/spare_picture.py -rd image=$(ECO2_FINAL)/die.png -rd layout=$(ECO2_FINAL)/mci_chip.def \
	    -rd die_um=$(word 3,$(DIE_AREA)) -rd out=$(ECO2_FINAL)/spare_groups.png -rd plain=$(ECO2_FINAL)/layout_small.png \
	    > $(ECO2_FINAL)/spare_picture.log 2>&1 || { tail -5 $(ECO2_FINAL)/spare_picture.log; exit 1; }
	rm -f $(ECO2_FINAL)/die.png $(ECO2_FINAL)/spare_groups.png.rgb
	mv $@.partial $@

# Own checks on the layout with spares
# The chip's own checks on the layout with spares, into build/eco2/checks.
# The hand-off views take the spare list too. The pin list must come out as
# the committed one.
ECO2_CHECK_VARS = CHECK_LAYOUT=$(BUILD)/mci_chip_eco2 CHECK_OUT=$(ECO2)/checks \
    SIGNOFF_FULL=$(CI_OUT)/eco2_full PIN_LIST_FILE=$(ECO2)/checks/reports/pins.rst \
    HANDOFF_SPARES=1 SPARE_START_DEF=$(FINAL)/mci_chip.def
ECO2_CHECKS = scan-sim reset-sim check-signal-layers power clocks pins handoff ir check-spares check-spares-bad spare-list-bad noise

.PHONY: eco2-checks eco2-%
eco2-checks: $(ECO2_FINAL)/mci_chip.gds
	status=0; $(MAKE) --no-print-directory -k $(ECO2_CHECK_VARS) $(ECO2_CHECKS) || status=1; \
	$(MAKE) --no-print-directory eco2-bad-inputs || status=1; \
	cmp doc/pins.rst $(ECO2)/checks/reports/pins.rst || { echo "the pin list of the layout with spares differs from doc/pins.rst"; status=1; }; \
	exit $$status

# One own check on the layout with spares, as make eco2-power
eco2-%: $(ECO2_FINAL)/mci_chip.gds
	$(MAKE) --no-print-directory $(ECO2_CHECK_VARS) $*

# Bad inputs of the own checks that learn about spares, each of which must
# fail: a spare flop put into a chain link, a non-spare flop with a tied
# clock, and a chain link cut as before
.PHONY: eco2-bad-inputs
eco2-bad-inputs: $(ECO2_FINAL)/mci_chip.gds
	! $(MAKE) --no-print-directory $(ECO2_CHECK_VARS) scan-sim-spare
	! $(MAKE) --no-print-directory $(ECO2_CHECK_VARS) scan-sim-cut
	! $(MAKE) --no-print-directory $(ECO2_CHECK_VARS) power-gating POWER_TIE=tests/cases/gating_bad/tied_clock.txt
