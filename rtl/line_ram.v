// One line RAM of a frame bank with its read-data register beside the macro pins
module line_ram (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        read,
    input  wire        write,
    input  wire [9:0]  address,
    input  wire [59:0] write_data,
    output reg  [59:0] read_data
);

    // Lanes 63:60 are always written as zero, so only 60 bits are captured
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] macro_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        capture_clk;
    reg         read_done;

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read | write),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       ({4'b0000, write_data}),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Read-data register, loaded the cycle after a read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= read;
        end
    end

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        read_data <= macro_data[59:0];
    end

endmodule
