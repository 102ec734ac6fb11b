# Equivalence of a layout netlist with the RTL (eqcheck)
#
# The reference comes from gatesyn's ref writer. The scan outputs are taken
# off both sides, since the RTL ties them low until the chains are stitched,
# and scan_en and test_mode are held low. eqcheck refuses paths through a
# symbolic link and inputs in its working folder, so it runs in the real
# build folder with its inputs one folder below.

EQUIV_DB ?= $(RESULTS)/3_3_place_gp.odb
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_PAD_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

.PHONY: equiv
equiv: $(EQUIV_DB)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp tools/equiv_pads.v $(EQUIV_DIR)/in/pads.v
	EQUIV_DB=$(abspath $(EQUIV_DB)) EQUIV_NET=$(EQUIV_DIR)/in/layout.v \
	    $(PNR_EXE) -exit tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -5 $(EQUIV_DIR)/netlist.log; exit 1; }
	sed -i -e '0,/^ *scan_out,$$/{/^ *scan_out,$$/d}' -e 's/^ output \[3:0\] scan_out;/ wire [3:0] scan_out;/' $(EQUIV_DIR)/in/layout.v
	grep -q '^ wire \[3:0\] scan_out;' $(EQUIV_DIR)/in/layout.v
	$(SYNTH_EXE) ref --top mci_chip $(foreach lib,$(EQUIV_LIBS) $(EQUIV_PAD_LIB),--lib $(lib)) --all-boxes --remove-port scan_out \
	    -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(abspath $(VERILOG_FILES)) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -5 $(EQUIV_DIR)/ref.log; exit 1; }
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/pads.v', 'in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/pads.v', 'in/layout.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'mci_chip'" \
	    "verilog_design2_top: 'mci_chip'" \
	    "liberty_files: [$(EQUIV_LIB_LIST)]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk_core', 'clk_vid_in', 'clk_spi']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "budget_wall_s: 1200" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	    grep -h "Verdict" $(EQUIV_DIR)/eqcheck.log | cut -c1-400; exit $$status
