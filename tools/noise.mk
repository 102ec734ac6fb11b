# Crosstalk onto set, reset and RAM pins of a routed layout (laypnr), at each corner

# The spare-cell stage sources NOISE_TCL and keys its layout on NOISE_FILES.
NOISE_TCL := $(CURDIR)/tools/noise_mend.tcl
NOISE_FILES := tools/noise_mend.tcl tools/noise.tcl

NOISE_LAYOUT ?= $(CHECK_LAYOUT)
NOISE_DIR = $(CHECK_OUT)/noise
NOISE_CORNERS = slow typical fast
NOISE_THREADS ?= 4

# The file may be included ahead of the first target, which must stay the
# default goal.
noise_default_goal := $(.DEFAULT_GOAL)

.PHONY: noise
noise: export NOISE_DEF = $(NOISE_LAYOUT)/final/mci_chip.def
noise: export NOISE_SDC = $(NOISE_LAYOUT)/final/mci_chip.sdc
noise: export TYPICAL_LIB_FILES = $(TYPICAL_LIBS)
noise:
	rm -rf $(NOISE_DIR) && mkdir -p $(NOISE_DIR)
	EXTRACT_DEF=$(NOISE_DEF) EXTRACT_SPEF=$(NOISE_DIR)/mci_chip.spef \
	    openroad -no_init -no_splash -exit -threads $(NOISE_THREADS) flow/eco_extract.tcl > $(NOISE_DIR)/extract.log 2>&1 \
	    || { tail -20 $(NOISE_DIR)/extract.log; exit 1; }
	for corner in $(NOISE_CORNERS); do \
	    NOISE_CORNER=$$corner NOISE_SPEF=$(NOISE_DIR)/mci_chip.spef.$$corner NOISE_OUT=$(NOISE_DIR)/$$corner \
	        $(PNR_EXE) -threads $(NOISE_THREADS) -exit tools/noise.tcl > $(NOISE_DIR)/$$corner.log 2>&1 \
	        || { tail -5 $(NOISE_DIR)/$$corner.log; exit 1; }; \
	done
	rm -f $(NOISE_DIR)/mci_chip.spef.*
	awk 'FNR > 1 || NR == 1' $(foreach corner,$(NOISE_CORNERS),$(NOISE_DIR)/$(corner).tsv) > $(NOISE_DIR)/noise.tsv
	grep -v '^verdict' $(NOISE_DIR)/noise.tsv | cut -f 1-5
	grep '^verdict' $(NOISE_DIR)/noise.tsv | cut -f 2-
	test $$(awk -F '\t' '$$1 == "verdict" && $$3 == "pass"' $(NOISE_DIR)/noise.tsv | wc -l) -eq $(words $(NOISE_CORNERS))

.DEFAULT_GOAL := $(noise_default_goal)
