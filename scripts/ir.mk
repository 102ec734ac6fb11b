# Static IR drop of VDD and VSS at 1.25 times the workload's power

IR_DIR = $(REPORT_DIR)/ir
IR_SCALE = 1.25
IR_VOLTS = 1.2
IR_LIMIT_PCT = 2.0

.PHONY: ir ir-bad

# Instance power in a timing session, then the solver in one without Liberty
$(IR_DIR)/instance_power.tcl $(IR_DIR)/power.tsv &: $(POWER_DIR)/workload.power \
        $(POWER_DIR)/workload.window.saif $(REPORT_SPEF) scripts/ir_power.tcl
	mkdir -p $(IR_DIR)
	REPORT_LEFS="$(REPORT_LEFS)" TYPICAL_LIBS="$(TYPICAL_LIBS)" REPORT_DEF=$(REPORT_VIEWS)/mci_chip.def \
	    POWER_SDC=$(POWER_DIR)/workload.power.sdc REPORT_SPEF=$(REPORT_SPEF) POWER_SAIF=$(POWER_DIR)/workload.window.saif \
	    POWER_REPORT=$(POWER_DIR)/workload.power IR_SCALE=$(IR_SCALE) IR_VOLTS=$(IR_VOLTS) IR_DIR=$(IR_DIR) \
	    REPORT_THREADS=$(REPORT_THREADS) $(OPENROAD_REPORT) scripts/ir_power.tcl > $(IR_DIR)/power.log 2>&1 \
	    || { tail -20 $(IR_DIR)/power.log; exit 1; }

$(IR_DIR)/VDD.voltage.csv $(IR_DIR)/VSS.voltage.csv &: $(IR_DIR)/instance_power.tcl scripts/ir_drop.tcl
	REPORT_LEFS="$(REPORT_LEFS)" REPORT_DEF=$(REPORT_VIEWS)/mci_chip.def IR_VOLTS=$(IR_VOLTS) IR_DIR=$(IR_DIR) \
	    REPORT_THREADS=$(REPORT_THREADS) $(OPENROAD_REPORT) scripts/ir_drop.tcl > $(IR_DIR)/ir.log 2>&1 \
	    || { tail -20 $(IR_DIR)/ir.log; exit 1; }

$(IR_DIR)/ir.rpt: $(IR_DIR)/VDD.voltage.csv $(IR_DIR)/VSS.voltage.csv $(IR_DIR)/power.tsv scripts/ir_map.py
	python3 scripts/ir_map.py --vdd $(IR_DIR)/VDD.voltage.csv --vss $(IR_DIR)/VSS.voltage.csv \
	    --power $(IR_DIR)/power.tsv --volts $(IR_VOLTS) --die-um $(word 3,$(DIE_AREA)) \
	    --limit-pct $(IR_LIMIT_PCT) --png $(IR_DIR)/ir_map.png --out $@.partial || { rm -f $@.partial; exit 1; }
	mv $@.partial $@

ir: $(IR_DIR)/ir.rpt
	cat $<

# The same node voltages against a limit of 0.01%, which must fail
ir-bad: $(IR_DIR)/ir.rpt
	! python3 scripts/ir_map.py --vdd $(IR_DIR)/VDD.voltage.csv --vss $(IR_DIR)/VSS.voltage.csv \
	    --power $(IR_DIR)/power.tsv --volts $(IR_VOLTS) --die-um $(word 3,$(DIE_AREA)) \
	    --limit-pct 0.01 --png $(IR_DIR)/ir_map_bad.png --out $(IR_DIR)/ir_bad.rpt
