# Synthesis of mci_chip with gatesyn

# Arguments and settings
# Run from the project's root as gatesyn tools/synth.tcl OUT_DIR RTL_FILES.
# Libraries, LEF and the thread count come from the environment, which the
# Makefile exports from flow/config.mk and tools/tools.mk.
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir

set_thread_count $::env(NUM_CORES)

# Libraries and wires
# The standard cells come first and set the units; the RAM views come last.
read_liberty $::env(SLOW_LIB_FILES)
read_lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Cells left out
# A pad would otherwise serve as a buffer. The clock gate without a test
# enable is left out too, with the cells that the platform bars.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer -none
set_layout_estimate -no_port_buffers

# Registers as written
# Every register keeps its name and polarity, so that sign-off and the
# equivalence check pair them with the RTL.
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

# Hierarchy
# Logic is optimised across module borders, but every cell keeps the path of
# its module in its name, which the reports by unit read.
set_keep_hierarchy -all -across

# Local clock gates behind the root gates
set_clock_gating -cells sg13g2_slgcp_1

read_rtl -top mci_chip {*}$rtl_files
read_sdc -read_dir constraints -read_dir /opt/signoff constraints/mci_chip.sdc

# Every pad stays, also one whose input nothing reads before scan is stitched
set_dont_touch [get_cells u_pad_*]

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/mci_chip.v
