// Output writer (C8 and C9): median of five per component and the output FIFO word.
// In convert mode each of the four components is the median of the compensated
// pairs, their blend and both static pairs; in pass-through it is the first static
// lane. The word is registered in C8 and pushed from the register in C9.
module output_writer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        flush,
    input  wire [1:0]  mode,

    input  wire        c8_valid,
    input  wire        c8_line_start,
    input  wire        c8_frame_start,
    input  wire        c8_probe,
    input  wire [39:0] blend_prev,
    input  wire [39:0] blend_next,
    input  wire [39:0] blended,
    input  wire [39:0] static_first,
    input  wire [39:0] static_second,

    output reg  [41:0] out_fifo_data,
    output reg         out_fifo_push,
    output reg         push_probe
);

    localparam [1:0] MODE_CONVERT = 2'd1;

    wire        data_clk;
    wire [39:0] medians;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_component
            median5 u_median (
                .value_0 (blend_prev[10*k+9:10*k]),
                .value_1 (blend_next[10*k+9:10*k]),
                .value_2 (blended[10*k+9:10*k]),
                .value_3 (static_first[10*k+9:10*k]),
                .value_4 (static_second[10*k+9:10*k]),
                .median  (medians[10*k+9:10*k])
            );
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_fifo_push <= 1'b0;
        end else begin
            out_fifo_push <= c8_valid & ~flush;
        end
    end

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (c8_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        out_fifo_data[41] <= c8_line_start;
        out_fifo_data[40] <= c8_frame_start;
        out_fifo_data[39:0] <= (mode == MODE_CONVERT) ? medians : static_first;
        push_probe <= c8_probe;
    end

endmodule
