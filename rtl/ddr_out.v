// DDR launch beside the pads, one kit mux per pin with the clock on its select.
// The rise data is held from the falling edge and shows while the clock is
// high, and the fall data is held from the rising edge and shows while it is
// low. The forwarded clock goes through the same cell with constant inputs, so
// clock and data leave through the same arc. We leave out the reset so that
// the forwarded clock keeps running through a video reset, while the logic
// ahead holds the data low. The hold registers may take a gated branch of the
// same clock, which stops them while their output is idle and low.
module ddr_out #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             hold_clk,
    input  wire [WIDTH-1:0] rise_data,
    input  wire [WIDTH-1:0] fall_data,
    output wire [WIDTH-1:0] pin
);

    reg [WIDTH-1:0] high_phase;
    reg [WIDTH-1:0] low_phase;

    always @(negedge hold_clk) begin
        high_phase <= rise_data;
    end

    always @(posedge hold_clk) begin
        low_phase <= fall_data;
    end

    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
            sg13g2_mux2_2 u_mux (
                .A0 (low_phase[i]),
                .A1 (high_phase[i]),
                .S  (clk),
                .X  (pin[i])
            );
        end
    endgenerate

endmodule
