// Two bits of the video DDR output stage and the forwarded clock on a
// hand-built buffer tree, for the common-path timing session
module ddr_stage (clk_vid_in, rst_n, rise_data, fall_data, vout, clk_vid_out);
  input clk_vid_in;
  input rst_n;
  input [1:0] rise_data;
  input [1:0] fall_data;
  output [1:0] vout;
  output clk_vid_out;
  wire clk_core, trunk_1, trunk_2, trunk_3, trunk_4, branch, leaf_a, leaf_b, low;
  wire [1:0] held, rise_q, fall_q, fall_clk, rise_d, fall_d, rise_late, combined, pin_core;
  wire clock_offset, clock_delayed, clock_trimmed, clock_combined, clock_core;

  sg13g2_IOPadIn u_pad_clk_vid_in (.pad(clk_vid_in), .p2c(clk_core));
  sg13g2_buf_8 u_trunk_1 (.A(clk_core), .X(trunk_1));
  sg13g2_buf_8 u_trunk_2 (.A(trunk_1), .X(trunk_2));
  sg13g2_buf_8 u_trunk_3 (.A(trunk_2), .X(trunk_3));
  sg13g2_buf_8 u_trunk_4 (.A(trunk_3), .X(trunk_4));
  sg13g2_buf_8 u_branch (.A(trunk_4), .X(branch));
  sg13g2_buf_4 u_leaf_a (.A(branch), .X(leaf_a));
  sg13g2_buf_4 u_leaf_b (.A(branch), .X(leaf_b));
  sg13g2_tielo u_tie (.L_LO(low));

  sg13g2_dfrbpq_1 u_held_0 (.CLK(leaf_b), .D(fall_data[0]), .RESET_B(rst_n), .Q(held[0]));
  sg13g2_xor2_1 u_rise_next_0 (.A(rise_data[0]), .B(fall_q[0]), .X(rise_d[0]));
  sg13g2_xor2_1 u_fall_next_0 (.A(held[0]), .B(rise_q[0]), .X(fall_d[0]));
  sg13g2_dfrbpq_1 u_rise_launch_0 (.CLK(leaf_a), .D(rise_d[0]), .RESET_B(rst_n), .Q(rise_q[0]));
  sg13g2_inv_1 u_fall_clock_0 (.A(leaf_a), .Y(fall_clk[0]));
  sg13g2_dfrbpq_1 u_fall_launch_0 (.CLK(fall_clk[0]), .D(fall_d[0]), .RESET_B(rst_n), .Q(fall_q[0]));
  sg13g2_dlygate4sd2_1 u_rise_delay_0 (.A(rise_q[0]), .X(rise_late[0]));
  sg13g2_xor2_1 u_combine_0 (.A(rise_late[0]), .B(fall_q[0]), .X(combined[0]));
  sg13g2_buf_4 u_drive_0 (.A(combined[0]), .X(pin_core[0]));
  sg13g2_IOPadOut30mA u_pad_vout_0 (.c2p(pin_core[0]), .pad(vout[0]));

  sg13g2_dfrbpq_1 u_held_1 (.CLK(leaf_b), .D(fall_data[1]), .RESET_B(rst_n), .Q(held[1]));
  sg13g2_xor2_1 u_rise_next_1 (.A(rise_data[1]), .B(fall_q[1]), .X(rise_d[1]));
  sg13g2_xor2_1 u_fall_next_1 (.A(held[1]), .B(rise_q[1]), .X(fall_d[1]));
  sg13g2_dfrbpq_1 u_rise_launch_1 (.CLK(leaf_b), .D(rise_d[1]), .RESET_B(rst_n), .Q(rise_q[1]));
  sg13g2_inv_1 u_fall_clock_1 (.A(leaf_b), .Y(fall_clk[1]));
  sg13g2_dfrbpq_1 u_fall_launch_1 (.CLK(fall_clk[1]), .D(fall_d[1]), .RESET_B(rst_n), .Q(fall_q[1]));
  sg13g2_dlygate4sd2_1 u_rise_delay_1 (.A(rise_q[1]), .X(rise_late[1]));
  sg13g2_xor2_1 u_combine_1 (.A(rise_late[1]), .B(fall_q[1]), .X(combined[1]));
  sg13g2_buf_4 u_drive_1 (.A(combined[1]), .X(pin_core[1]));
  sg13g2_IOPadOut30mA u_pad_vout_1 (.c2p(pin_core[1]), .pad(vout[1]));

  sg13g2_dlygate4sd3_1 u_clock_delay (.A(leaf_a), .X(clock_delayed));
  sg13g2_dlygate4sd2_1 u_clock_offset (.A(clock_delayed), .X(clock_offset));
  sg13g2_buf_2 u_clock_trim (.A(clock_offset), .X(clock_trimmed));
  sg13g2_xor2_1 u_clock_combine (.A(clock_trimmed), .B(low), .X(clock_combined));
  sg13g2_buf_4 u_clock_drive (.A(clock_combined), .X(clock_core));
  sg13g2_IOPadOut30mA u_pad_clk_vid_out (.c2p(clock_core), .pad(clk_vid_out));
endmodule
