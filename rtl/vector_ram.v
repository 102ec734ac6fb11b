// One vector RAM (one block row of scaled vectors) with its read-data register
module vector_ram (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        read,
    input  wire [7:0]  read_address,
    input  wire        write,
    input  wire [7:0]  write_address,
    input  wire [29:0] write_data,
    input  wire        capture,
    output reg  [29:0] read_data
);

    // Bits 31:30 are always zero, so only 30 bits are captured
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] macro_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        capture_clk;

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read | write),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (write ? write_address : read_address),
        .A_DIN       ({2'b00, write_data}),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // The sequencer captures when the reading tile moves on, which can be a
    // few cycles after the read. The macro output holds until its next read.
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        read_data <= macro_data[29:0];
    end

endmodule
