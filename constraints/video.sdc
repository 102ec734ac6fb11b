# Video inputs: DDR on clk_vid_in, valid 3 ns before and after each edge at the pins

set video_inputs [get_ports {vin_prev* vin_next* vin_vec*}]
set_input_delay -clock vid_clk -max 7.0 $video_inputs
set_input_delay -clock vid_clk -min 3.0 $video_inputs
set_input_delay -clock vid_clk -clock_fall -max 7.0 -add_delay $video_inputs
set_input_delay -clock vid_clk -clock_fall -min 3.0 -add_delay $video_inputs

# Video outputs: DDR, edge-aligned to the forwarded clock within 1.5 ns

# The forwarded clock is the select path of its own output mux. A
# combinational generated clock follows that arc alone; through the mux's
# data registers the timer mixed the edges and read both checks about
# 0.9 ns worse than the pins see.
create_generated_clock -name vid_out_clk -combinational -source [get_ports clk_vid_in] [get_ports clk_vid_out]
set_clock_uncertainty -setup 0.6 [get_clocks vid_out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks vid_out_clk]

set video_outputs [get_ports {vout_data* vout_ctl}]
set_output_delay -clock vid_out_clk -max -1.5 $video_outputs
set_output_delay -clock vid_out_clk -min 1.5 $video_outputs
set_output_delay -clock vid_out_clk -clock_fall -max -1.5 -add_delay $video_outputs
set_output_delay -clock vid_out_clk -clock_fall -min 1.5 -add_delay $video_outputs

# Each output mux switches on clk_vid_in, so an output and the forwarded
# clock move on the same edge of clk_vid_in. That edge is checked against
# the same edge of vid_out_clk, not the next one; only the window above
# separates them. The bench takes Y and valid 5 ns after each rising edge
# of clk_vid_out and C and frame start 5 ns after each falling edge, and
# fails on any other pairing, which is the same-edge relation these
# multicycle paths state.
set_multicycle_path -setup 0 -rise_from [get_ports clk_vid_in] -rise_to [get_clocks vid_out_clk]
# The same for the falling edge
set_multicycle_path -setup 0 -fall_from [get_ports clk_vid_in] -fall_to [get_clocks vid_out_clk]
# Hold on the same edge, the counterpart of the rising-edge setup check
set_multicycle_path -hold -1 -rise_from [get_ports clk_vid_in] -rise_to [get_clocks vid_out_clk]
# Hold on the same edge, the counterpart of the falling-edge setup check
set_multicycle_path -hold -1 -fall_from [get_ports clk_vid_in] -fall_to [get_clocks vid_out_clk]
