# Layout flow settings for mci_chip on ihp-sg13g2, by stage

export DESIGN_NAME = mci_chip
export DESIGN_NICKNAME = mci_chip
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow
export SDC_FILE = $(PROJECT_DIR)/constraints/mci_chip.sdc
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))

# Views
# Standard cells and pads come from the platform, the RAMs from the PDK's
# own sg13g2_sram views. The platform's 1024x64 Liberty limits the read data
# to a load of 6.4e-14 pF, which no wire meets, and it has no 256x32 RAM.
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RAM_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export LOAD_ADDITIONAL_FILES = 0
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(foreach ram,$(RAM_MACROS),$(SRAM_VIEWS)/lef/$(ram).lef)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                        $(foreach ram,$(RAM_MACROS),$(SRAM_VIEWS)/gds/$(ram).gds)

# Corners
# Slow (1.08 V, 125 C) for setup, fast (1.32 V, -40 C) for hold. Every
# corner lists the standard cells first, then pads, then RAMs.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach ram,$(RAM_MACROS),$(SRAM_VIEWS)/lib/$(ram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach ram,$(RAM_MACROS),$(SRAM_VIEWS)/lib/$(ram)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Cells
# Pads must never serve as buffers; the platform adds its own cells to the
# list. Fill leaves out the decap cells, which break rule M1.b.
export DONT_USE_CELLS = sg13g2_IOPad*
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Floorplan
# The video DDR output cells are held before the first repair.
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/ddr_keep.tcl
# Die and core come from flow/outline.tcl, the pads from the pad ring script.
export DIE_AREA := $(shell tclsh $(FLOW_SCRIPTS)/outline.tcl die)
export CORE_AREA := $(shell tclsh $(FLOW_SCRIPTS)/outline.tcl core)
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pad_ring.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/routing_layers.tcl
# Global routing
# Nets are routed without timing, because with each net weighted by its
# slack the router ends its rounds early, with several times the overflow.
# The repairs that follow are timed on those routes, and sign-off on the
# detailed ones.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -critical_nets_percentage 0 -congestion_report_iter_step 5 -verbose
# Hold is padded only at the ends under the margin, and every net is
# routed again as a whole after the repairs, with hold repaired once more
# on those routes.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_reroute.tcl
export DONT_BUFFER_PORTS = 1

# Scan
# Flops become scan flops after the floorplan, before the power grid, and
# the chains are stitched after a first global placement.
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS_FILE = $(PROJECT_DIR)/build/mci_chip/scan_chains.tsv

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_PLACE_HALO = 20 20
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/regions.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/clock_roots.tcl

# Clock tree
# The kit's fanout limit of 8 binds the tree's leaves too, and the trunk
# from each pad needs repeaters. Timing is repaired in the hook, after the
# constraints are read again with the tree in place.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export CHIP_SDC_FILE = $(SDC_FILE)

# Hold
# The RAMs' input hold binds at the slow corner, and every corner is
# repaired with this margin.
export HOLD_SLACK_MARGIN = 0.1

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decaps.tcl
