// DDR launch beside the pads, one rising-edge and one falling-edge register
// per pin, combined by an XOR. At the rising edge the rising register takes
// its data XOR the falling register, and at the falling edge the falling
// register takes its data XOR the rising register, so the pin shows the rise
// data while the clock is high and the fall data while it is low, and only
// one XOR input moves at each edge. The fall data is held from the rising
// edge that starts its cycle, which pairs Y_k with the following C_k. The
// launch registers and the forwarded clock hang on the free clock, so that
// they share its tree up to the leaves, and each falling register gets its
// own clock inverter. The delay cell behind each launch register and the
// ones in the forwarded clock set the offset of each edge's window.
module ddr_out #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             hold_clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] rise_data,
    input  wire [WIDTH-1:0] fall_data,
    output wire [WIDTH-1:0] pin
);

    reg [WIDTH-1:0] fall_held;

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            fall_held <= {WIDTH{1'b0}};
        end else begin
            fall_held <= fall_data;
        end
    end

    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
            wire fall_clk;
            wire rise_delayed;
            wire fall_delayed;
            wire combined;
            reg  rise_launch;
            reg  fall_launch;

            // Launch registers
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    rise_launch <= 1'b0;
                end else begin
                    rise_launch <= rise_data[i] ^ fall_launch;
                end
            end

            (* keep *) sg13g2_inv_1 u_fall_clock (
                .A (clk),
                .Y (fall_clk)
            );

            always @(posedge fall_clk or negedge rst_n) begin
                if (!rst_n) begin
                    fall_launch <= 1'b0;
                end else begin
                    fall_launch <= fall_held[i] ^ rise_launch;
                end
            end

            // Offset of each edge, then the output cells that the forwarded
            // clock repeats
            (* keep *) sg13g2_dlygate4sd3_1 u_rise_delay (
                .A (rise_launch),
                .X (rise_delayed)
            );

            (* keep *) sg13g2_dlygate4sd2_1 u_fall_delay (
                .A (fall_launch),
                .X (fall_delayed)
            );

            (* keep *) sg13g2_xor2_1 u_combine (
                .A (rise_delayed),
                .B (fall_delayed),
                .X (combined)
            );

            (* keep *) sg13g2_buf_4 u_drive (
                .A (combined),
                .X (pin[i])
            );
        end
    endgenerate

endmodule
