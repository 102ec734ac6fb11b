# Tool commands for synthesis (gatesyn) and every layout stage (laypnr)

export NUM_CORES ?= 8

SYNTH_EXE ?= gatesyn
SYNTH_CMD = $(SYNTH_EXE) tools/synth.tcl

PNR_EXE ?= $(shell command -v laypnr)
export OPENROAD_EXE := $(PNR_EXE)
