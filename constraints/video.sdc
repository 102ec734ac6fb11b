# Video inputs: DDR on clk_vid_in, valid 3 ns before and after each edge at the pins

set video_inputs [get_ports {vin_prev* vin_next* vin_vec*}]
set_input_delay -clock vid_clk -max 7.0 $video_inputs
set_input_delay -clock vid_clk -min 3.0 $video_inputs
set_input_delay -clock vid_clk -clock_fall -max 7.0 -add_delay $video_inputs
set_input_delay -clock vid_clk -clock_fall -min 3.0 -add_delay $video_inputs

# Video outputs: DDR, edge-aligned to the forwarded clock within 1.5 ns

# The forwarded clock leaves the free video tree through a delay and the
# same XOR and drive cells as the data, so the timer follows one arc of
# each cell. A combinational generated clock keeps each edge of clk_vid_in
# on the same edge at the pin, and its tree up to the launch registers'
# leaves is common to clock and data, which the timer credits.
create_generated_clock -name vid_out_clk -combinational -source [get_ports clk_vid_in] [get_ports clk_vid_out]
set_clock_uncertainty -setup 0.6 [get_clocks vid_out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks vid_out_clk]

set video_outputs [get_ports {vout_data* vout_ctl}]
set_output_delay -clock vid_out_clk -max -1.5 $video_outputs
set_output_delay -clock vid_out_clk -min 1.5 $video_outputs
set_output_delay -clock vid_out_clk -clock_fall -max -1.5 -add_delay $video_outputs
set_output_delay -clock vid_out_clk -clock_fall -min 1.5 -add_delay $video_outputs

# Launch registers by edge
set rise_launch [get_cells u_core.u_ddr_out.g_bit*rise_launch*]
set fall_launch [get_cells u_core.u_ddr_out.g_bit*fall_launch*]

# A rising-edge register and the forwarded clock leave on the same rising
# edge of clk_vid_in, and the pin is checked on that edge, not the next. The
# bench takes Y and valid 5 ns after each rising edge of clk_vid_out and C
# and frame start 5 ns after each falling edge, and fails on any other
# pairing, so its DDR output check is the assertion behind these paths.
set_multicycle_path -setup 0 -from $rise_launch -rise_to [get_clocks vid_out_clk]
# Hold on the same rising edge, the counterpart of the setup check above
set_multicycle_path -hold -1 -from $rise_launch -rise_to [get_clocks vid_out_clk]
# Falling-edge registers on the same falling edge, by the same bench check
set_multicycle_path -setup 0 -from $fall_launch -fall_to [get_clocks vid_out_clk]
# Hold on the same falling edge, the counterpart of the setup check above
set_multicycle_path -hold -1 -from $fall_launch -fall_to [get_clocks vid_out_clk]
