# Synthesis of a small ECO block alone with gatesyn, with the chip's library and cell choices

# Run from the project's root as gatesyn tools/synth_limit.tcl TOP RTL_FILE NETLIST.
set top [lindex $argv 0]
set rtl_file [lindex $argv 1]
set netlist [lindex $argv 2]

set_thread_count 1

read_liberty $::env(SLOW_LIB_FILES)
read_lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
flow_source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer -none
set_layout_estimate -no_port_buffers

read_rtl -top $top $rtl_file
synthesize

report_cell_usage -flat
write_netlist -flat $netlist
