# Hand-off views of mci_chip for chip integration and the board

HANDOFF_DIR ?= $(CHECK_OUT)/handoff
HANDOFF_CHECKS = $(HANDOFF_DIR)/check
HANDOFF_THREADS ?= 2
HANDOFF_DEF = $(CHECK_LAYOUT)/final/mci_chip.def
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift capture
HANDOFF_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
SIGNOFF_FULL ?= $(BUILD)/signoff/full
OPENROAD_HANDOFF = openroad -no_init -no_splash -exit
STA_HANDOFF = sta -no_init -no_splash -exit

# Worst slack of the read-back against sign-off's figures
HANDOFF_TOLERANCE_NS = 0.005

# Libraries and wire capacitance by corner, as sign-off times them
IO_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
CORNER_LIBS_slow_1p08V_125C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib $(foreach ram,$(RAM_MACROS),$(SRAM_VIEWS)/lib/$(ram)_slow_1p08V_125C.lib)
CORNER_LIBS_typ_1p20V_25C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib $(foreach ram,$(RAM_MACROS),$(SRAM_VIEWS)/lib/$(ram)_typ_1p20V_25C.lib)
CORNER_LIBS_fast_1p32V_m40C = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(foreach ram,$(RAM_MACROS),$(SRAM_VIEWS)/lib/$(ram)_fast_1p32V_m55C.lib)
CAP_FACTOR_slow_1p08V_125C = 1.12
CAP_FACTOR_typ_1p20V_25C = 1.0
CAP_FACTOR_fast_1p32V_m40C = 0.88

HANDOFF_VIEWS = $(HANDOFF_DIR)/mci_chip.gds $(HANDOFF_DIR)/mci_chip.lef \
    $(HANDOFF_DIR)/mci_chip.v $(HANDOFF_DIR)/mci_chip.pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mci_chip_$(corner).lib $(HANDOFF_DIR)/mci_chip_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/mci_chip_$(mode).sdc)
# The layout with spares carries the spare list too
ifneq ($(HANDOFF_SPARES),)
HANDOFF_VIEWS += $(HANDOFF_DIR)/mci_chip_spares.tsv
endif
HANDOFF_READBACK = $(HANDOFF_CHECKS)/gds.rpt $(HANDOFF_CHECKS)/supplies.rpt \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/model_$(corner).rpt) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/timing_$(mode)_$(corner).rpt))

.PHONY: handoff handoff-bad
handoff: $(HANDOFF_DIR)/manifest.tsv
	cat $(HANDOFF_CHECKS)/timing.rpt

$(HANDOFF_DEF): $(CHECK_LAYOUT)/final/mci_chip.gds

# GDS with seal ring and fill
$(HANDOFF_DIR)/mci_chip.gds: $(CHECK_LAYOUT)/final/mci_chip.gds
	mkdir -p $(@D)
	cp $< $@

# Abstract and netlists
$(HANDOFF_DIR)/mci_chip.lef $(HANDOFF_DIR)/mci_chip.v $(HANDOFF_DIR)/mci_chip.pg.v &: $(HANDOFF_DEF) scripts/handoff_views.tcl
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_STEP=abstract HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	    HANDOFF_LEF=$(HANDOFF_DIR)/mci_chip.lef HANDOFF_NETLIST=$(HANDOFF_DIR)/mci_chip.v \
	    HANDOFF_PG_NETLIST=$(HANDOFF_DIR)/mci_chip.pg.v \
	    $(OPENROAD_HANDOFF) scripts/handoff_views.tcl > $(HANDOFF_DIR)/abstract.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/abstract.log; exit 1; }

# Parasitics by corner
$(HANDOFF_DIR)/mci_chip_%.spef: $(HANDOFF_DEF) scripts/handoff_views.tcl
	mkdir -p $(@D)
	HANDOFF_STEP=extract HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	    HANDOFF_CORNER=$* HANDOFF_CAP_FACTOR=$(CAP_FACTOR_$*) HANDOFF_RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules \
	    HANDOFF_SPEF=$@.partial $(OPENROAD_HANDOFF) scripts/handoff_views.tcl > $(HANDOFF_DIR)/extract_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/extract_$*.log; exit 1; }
	mv $@.partial $@

# Constraints by mode, as sign-off read them
# Sign-off writes the same file at each corner; a difference stops the build.
$(HANDOFF_DIR)/mci_chip_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_FULL)/timing/%/$(corner)/effective.sdc)
	mkdir -p $(@D)
	for file in $^; do cmp $< $$file || exit 1; done
	{ echo "# mci_chip, mode $*, as sign-off read it. Times in ns, capacitance in fF."; cat $<; } > $@

$(SIGNOFF_FULL)/timing/%/effective.sdc:
	@test -f $@ || { echo "$@ is missing: run the sign-off first"; exit 1; }

# Timing models by corner, each in a session of its own
# The board driver's set_driving_cell lines are left out of the model's
# constraints, or its delay would be added to every input arc.
$(HANDOFF_DIR)/model.sdc: $(HANDOFF_DIR)/mci_chip_func.sdc
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/mci_chip_%.lib: $(HANDOFF_DIR)/mci_chip_%.spef $(HANDOFF_DIR)/model.sdc scripts/handoff_views.tcl
	HANDOFF_STEP=model HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	    HANDOFF_CORNER=$* HANDOFF_LIBS="$(CORNER_LIBS_$*)" HANDOFF_SPEF=$< HANDOFF_SDC=$(HANDOFF_DIR)/model.sdc \
	    HANDOFF_LIB=$@.partial $(OPENROAD_HANDOFF) scripts/handoff_views.tcl > $(HANDOFF_DIR)/model_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/model_$*.log; exit 1; }
	mv $@.partial $@

# Read-back
# Each view is read once by the tool that uses it: the GDS by KLayout, the
# abstract and models by the timer, the netlist with supplies by the layout
# tool, and netlist, parasitics and constraints together in a timing run
# per mode and corner, whose worst slack must match sign-off's.
$(HANDOFF_CHECKS)/gds.rpt: $(HANDOFF_DIR)/mci_chip.gds scripts/handoff_gds.py
	mkdir -p $(@D)
	klayout -b -r scripts/handoff_gds.py -rd gds=$< -rd die=$(word 3,$(DIE_AREA)) -rd report=$@.partial \
	    > $(HANDOFF_CHECKS)/gds.log 2>&1 || { tail -5 $(HANDOFF_CHECKS)/gds.log; exit 1; }
	mv $@.partial $@

$(HANDOFF_CHECKS)/supplies.rpt: $(HANDOFF_DIR)/mci_chip.pg.v scripts/handoff_check.tcl
	mkdir -p $(@D)
	CHECK_STEP=supplies CHECK_LEFS="$(HANDOFF_LEFS)" CHECK_NETLIST=$< CHECK_REPORT=$@.partial \
	    $(OPENROAD_HANDOFF) scripts/handoff_check.tcl > $(HANDOFF_CHECKS)/supplies.log 2>&1 \
	    || { tail -5 $(HANDOFF_CHECKS)/supplies.log; exit 1; }
	mv $@.partial $@

$(HANDOFF_CHECKS)/model_%.rpt: $(HANDOFF_DIR)/mci_chip_%.lib $(HANDOFF_DIR)/mci_chip.lef scripts/handoff_check.tcl
	mkdir -p $(@D)
	CHECK_STEP=model CHECK_TECH_LEF=$(TECH_LEF) CHECK_LEF=$(HANDOFF_DIR)/mci_chip.lef CHECK_LIB=$< CHECK_REPORT=$@.partial \
	    $(OPENROAD_HANDOFF) scripts/handoff_check.tcl > $(HANDOFF_CHECKS)/model_$*.log 2>&1 \
	    || { tail -5 $(HANDOFF_CHECKS)/model_$*.log; exit 1; }
	mv $@.partial $@

define timing_readback
$(HANDOFF_CHECKS)/timing_$(1)_$(2).rpt: $(HANDOFF_DIR)/mci_chip.v $(HANDOFF_DIR)/mci_chip_$(2).spef \
        $(HANDOFF_DIR)/mci_chip_$(1).sdc $(SIGNOFF_FULL)/report.json scripts/handoff_check.tcl
	mkdir -p $$(@D)
	CHECK_STEP=timing CHECK_LIBS="$(CORNER_LIBS_$(2))" CHECK_NETLIST=$(HANDOFF_DIR)/mci_chip.v \
	    CHECK_SPEF=$(HANDOFF_DIR)/mci_chip_$(2).spef CHECK_SDC=$(HANDOFF_DIR)/mci_chip_$(1).sdc \
	    CHECK_SIGNOFF=$(SIGNOFF_FULL)/report.json CHECK_MODE=$(1) CHECK_CORNER=$(2) \
	    CHECK_TOLERANCE_NS=$(HANDOFF_TOLERANCE_NS) CHECK_REPORT=$$@.partial \
	    $(STA_HANDOFF) scripts/handoff_check.tcl > $(HANDOFF_CHECKS)/timing_$(1)_$(2).log 2>&1 \
	    || { grep -v 'Warning 198' $(HANDOFF_CHECKS)/timing_$(1)_$(2).log | tail -5; cat $$@.partial; exit 1; }
	mv $$@.partial $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_readback,$(mode),$(corner)))))

$(HANDOFF_CHECKS)/timing.rpt: $(filter $(HANDOFF_CHECKS)/timing_%,$(HANDOFF_READBACK))
	{ printf 'mode\tcorner\tcheck\tread-back\tsign-off\tdifference\tverdict\n'; cat $^; } > $@

# Manifest
$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_VIEWS) $(HANDOFF_READBACK) $(HANDOFF_CHECKS)/timing.rpt
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --commit "$$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo +changes)" \
	    --out $@ $(HANDOFF_VIEWS)

# A truncated timing model in a copy of the views, which must fail
handoff-bad: $(HANDOFF_DIR)/manifest.tsv
	rm -rf $(BUILD)/handoff_bad
	cp -a $(HANDOFF_DIR) $(BUILD)/handoff_bad
	head -c 30000 $(HANDOFF_DIR)/mci_chip_slow_1p08V_125C.lib > $(BUILD)/handoff_bad/mci_chip_slow_1p08V_125C.lib
	! $(MAKE) --no-print-directory handoff HANDOFF_DIR=$(BUILD)/handoff_bad
