# Video clock and output window as in the chip's constraints

create_clock -name vid_clk -period 20.0 [get_ports clk_vid_in]
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports clk_vid_in]
create_generated_clock -name vid_out_clk -combinational -source [get_ports clk_vid_in] [get_ports clk_vid_out]
set_clock_uncertainty -setup 0.6 [get_clocks vid_out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks vid_out_clk]
set_load 10 [get_ports {vout* clk_vid_out}]

set outputs [get_ports vout*]
set_output_delay -clock vid_out_clk -max -1.5 $outputs
set_output_delay -clock vid_out_clk -min 1.5 $outputs
set_output_delay -clock vid_out_clk -clock_fall -max -1.5 -add_delay $outputs
set_output_delay -clock vid_out_clk -clock_fall -min 1.5 -add_delay $outputs

# Inputs of the stage are not part of the session
set_false_path -from [get_ports {rst_n rise_data* fall_data*}]

# Same-edge checks
set_multicycle_path -setup 0 -from [get_cells u_rise_launch_*] -rise_to [get_clocks vid_out_clk]
set_multicycle_path -hold -1 -from [get_cells u_rise_launch_*] -rise_to [get_clocks vid_out_clk]
set_multicycle_path -setup 0 -from [get_cells u_fall_launch_*] -fall_to [get_clocks vid_out_clk]
set_multicycle_path -hold -1 -from [get_cells u_fall_launch_*] -fall_to [get_clocks vid_out_clk]

set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
