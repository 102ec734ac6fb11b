# Scan shift and four-state reset simulations

include tools/simulator.mk

SIM_NETLIST ?= $(CHECK_LAYOUT)/final/mci_chip.v
SCAN_CHAINS ?= $(BUILD)/mci_chip/scan_chains.tsv
SCAN_SIM_DIR = $(CHECK_OUT)/scan_sim
RESET_SIM_DIR = $(CHECK_OUT)/reset_sim

# The layout netlist and the chain file come with the GDS
$(CHECK_LAYOUT)/final/mci_chip.v: $(CHECK_LAYOUT)/final/mci_chip.gds
$(BUILD)/mci_chip/scan_chains.tsv: $(BUILD)/mci_chip/final/mci_chip.gds
.PHONY: scan-sim scan-sim-cut scan-sim-spare reset-sim reset-sim-rtl reset-sim-netlist

# Scan shift on the layout netlist, and the same with one chain link cut or
# with a spare flop put into a link, both of which must fail
scan-sim: $(SIM_NETLIST) $(SCAN_CHAINS)
	python3 scripts/scan_shift.py --netlist $(SIM_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_SIM_DIR)/final

scan-sim-cut: $(SIM_NETLIST) $(SCAN_CHAINS)
	python3 scripts/scan_shift.py --netlist $(SIM_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_SIM_DIR)/cut \
	    --cut tests/cases/scan_bad/cut_link.txt

scan-sim-spare: $(SIM_NETLIST) $(SCAN_CHAINS)
	python3 scripts/scan_shift.py --netlist $(SIM_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_SIM_DIR)/spare \
	    --spare-on-chain tests/cases/scan_spare_bad/spare_on_chain.txt

# Reset from an unknown start, on the RTL and on the layout netlist.
# RESET_PATCH applies a patch to copies of the RTL (tests/cases/reset_x_bad).
reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl:
	python3 scripts/reset_x.py prepare --design $(CHECK_DESIGN) --out $(RESET_SIM_DIR)/rtl $(if $(RESET_PATCH),--patch $(RESET_PATCH))
	cd $(RESET_SIM_DIR)/rtl && $(FOUR_STATE_SIM) > sim.log 2>&1; \
	    python3 $(CURDIR)/scripts/reset_x.py judge sim.log --status $$?

reset-sim-netlist: $(SIM_NETLIST)
	python3 scripts/reset_x.py prepare --design $(CHECK_DESIGN) --out $(RESET_SIM_DIR)/netlist --netlist $(SIM_NETLIST)
	cd $(RESET_SIM_DIR)/netlist && $(FOUR_STATE_SIM) > sim.log 2>&1; \
	    python3 $(CURDIR)/scripts/reset_x.py judge sim.log --status $$?
