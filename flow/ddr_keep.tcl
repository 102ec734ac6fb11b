# Video DDR output cells held as built

# The delay, XOR and drive cells of the DDR launch and of the forwarded clock
# set each edge's offset at the pins, so repair may neither remove nor resize
# them. The cells on the clock net itself are held after the clock tree, in
# the repair hook, since the tree builder must still connect them.
set ddr_cells [get_cells {u_core.u_ddr_out.g_bit*.u_rise_delay u_core.u_ddr_out.g_bit*.u_fall_delay
    u_core.u_ddr_out.g_bit*.u_combine
    u_core.u_ddr_out.g_bit*.u_drive u_core.u_ddr_clock.u_offset u_core.u_ddr_clock.u_trim u_core.u_ddr_clock.u_combine
    u_core.u_ddr_clock.u_drive}]
if {[llength $ddr_cells] != 48} {
    utl::error FLW 770 "DDR output: [llength $ddr_cells] of 48 delay and output cells found."
}
set_dont_touch $ddr_cells

# Their output nets as well, so that no buffer goes in between
set ddr_nets [get_nets -of_objects [get_pins -of_objects [concat $ddr_cells [get_cells u_core.u_ddr_clock.u_delay]] \
    -filter "direction == output"]]
set_dont_touch $ddr_nets
utl::info FLW 771 "DDR output: [llength $ddr_cells] delay and output cells and [llength $ddr_nets] nets held."
