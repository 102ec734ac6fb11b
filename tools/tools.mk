# Tool commands for synthesis (gatesyn) and every layout stage (laypnr)

export NUM_CORES ?= 8

SYNTH_EXE ?= gatesyn
SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl

PNR_EXE ?= $(shell command -v laypnr)
export OPENROAD_EXE := $(PNR_EXE)

# A small block alone, such as an ECO's logic: TOP RTL_FILE NETLIST
BLOCK_SYNTH_CMD = $(SYNTH_EXE) tools/synth_block.tcl

# Hold repair of the electrical ECO, sourced by flow/eco.tcl
export HOLD_REPAIR_TCL := $(CURDIR)/tools/hold_repair.tcl

include tools/noise.mk
