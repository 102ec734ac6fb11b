# Spare-cell groups: the own check of the layout and the spare list of the hand-off

SPARE_DIR ?= $(CHECK_OUT)/spares
SPARE_LAYOUT = $(CHECK_LAYOUT)/final
SPARE_SDC ?= $(SIGNOFF_FULL)/timing/func/typ_1p20V_25C/effective.sdc
SPARE_PLAN ?= $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/eco2/6_eco_spares_plan.rpt
SPARE_LIST = $(HANDOFF_DIR)/mci_chip_spares.tsv
SPARE_CASES = no_flops open_input driven_output

# The item of the check that each bad case must fail
SPARE_FAULT_no_flops = every group complete
SPARE_FAULT_open_input = every spare input tied within its group
SPARE_FAULT_driven_output = every spare output open

.PHONY: check-spares check-spares-bad spare-list spare-list-bad

# Reach, mix, ties, open outputs, scan and clock nets of every group
# The registers beyond reach must be those that the spare plan lists.
# SPARE_PLAN= (empty) leaves that comparison out.
check-spares: $(SPARE_LAYOUT)/mci_chip.def $(SPARE_LAYOUT)/mci_chip.v $(SPARE_PLAN)
	mkdir -p $(SPARE_DIR)
	python3 scripts/check_spares.py --def $(SPARE_LAYOUT)/mci_chip.def --netlist $(SPARE_LAYOUT)/mci_chip.v \
	    --lef $(SC_LEF) $(if $(SPARE_PLAN),--listed $(SPARE_PLAN)) $(if $(SPARE_START_DEF),--start-def $(SPARE_START_DEF)) \
	    --report $(SPARE_DIR)/check.rpt

# Edited copies of the layout, each of which the check must reject with
# status 1 on its own item. Status 2, a layout that cannot be read, does not count.
check-spares-bad: $(foreach case,$(SPARE_CASES),check-spares-bad-$(case))

check-spares-bad-%: $(SPARE_LAYOUT)/mci_chip.def $(SPARE_LAYOUT)/mci_chip.v
	mkdir -p $(SPARE_DIR)/bad/$*
	python3 tests/cases/spares_bad/make_bad.py --case $* --def $(SPARE_LAYOUT)/mci_chip.def \
	    --netlist $(SPARE_LAYOUT)/mci_chip.v --out $(SPARE_DIR)/bad/$*
	python3 scripts/check_spares.py --def $(SPARE_DIR)/bad/$*/mci_chip.def --netlist $(SPARE_DIR)/bad/$*/mci_chip.v \
	    --lef $(SC_LEF) --report $(SPARE_DIR)/bad/$*/check.rpt > /dev/null; test $$? -eq 1
	grep -E '^(FAIL|      )' $(SPARE_DIR)/bad/$*/check.rpt
	grep -q '^FAIL  $(SPARE_FAULT_$*)' $(SPARE_DIR)/bad/$*/check.rpt

# Spare list with the nearest clock and reset nets of every domain, read back
# against the DEF before it is kept
spare-list: $(SPARE_LIST)

$(SPARE_LIST): $(HANDOFF_DEF) $(SPARE_SDC) scripts/spare_list.tcl scripts/spare_list.py scripts/check_spares.py
	mkdir -p $(@D) $(SPARE_DIR)
	SPARE_LEFS="$(HANDOFF_LEFS)" SPARE_LIBS="$(TYPICAL_LIBS)" SPARE_DEF=$(HANDOFF_DEF) SPARE_SDC=$(SPARE_SDC) \
	    SPARE_WORK=$(SPARE_DIR) SPARE_LIST=$@.partial $(OPENROAD_HANDOFF) scripts/spare_list.tcl \
	    > $(SPARE_DIR)/spare_list.log 2>&1 || { tail -20 $(SPARE_DIR)/spare_list.log; exit 1; }
	mkdir -p $(HANDOFF_DIR)/check
	python3 scripts/spare_list.py --list $@.partial --def $(HANDOFF_DEF) --sdc $(SPARE_SDC) > $(HANDOFF_DIR)/check/spares.rpt; \
	    status=$$?; cat $(HANDOFF_DIR)/check/spares.rpt; test $$status -eq 0
	mv $@.partial $@

# Copies of the list without its last group, with one empty field and with a
# tie net given as a reset net, which the read-back must reject
spare-list-bad: $(SPARE_LIST)
	mkdir -p $(SPARE_DIR)/list_bad
	sed '$$d' $< > $(SPARE_DIR)/list_bad/missing_row.tsv
	python3 scripts/spare_list.py --list $(SPARE_DIR)/list_bad/missing_row.tsv --def $(HANDOFF_DEF) \
	    --sdc $(SPARE_SDC); test $$? -eq 1
	awk -F'\t' -v OFS='\t' '!/^#/ && ++rows == 2 { $$5 = "" } { print }' $< > $(SPARE_DIR)/list_bad/empty_field.tsv
	python3 scripts/spare_list.py --list $(SPARE_DIR)/list_bad/empty_field.tsv --def $(HANDOFF_DEF) \
	    --sdc $(SPARE_SDC); test $$? -eq 1
	awk -F'\t' -v OFS='\t' '!/^#/ && ++rows == 2 { $$12 = "spare_g00_lo0"; $$13 = "spare_g00_tielo0"; $$14 = "1.0" } { print }' \
	    $< > $(SPARE_DIR)/list_bad/tied_reset.tsv
	python3 scripts/spare_list.py --list $(SPARE_DIR)/list_bad/tied_reset.tsv --def $(HANDOFF_DEF) \
	    --sdc $(SPARE_SDC) > $(SPARE_DIR)/list_bad/tied_reset.log; test $$? -eq 1
	grep 'driven by a tie cell' $(SPARE_DIR)/list_bad/tied_reset.log
