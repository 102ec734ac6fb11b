// Half-pel interpolation of one frame: horizontal in C4, vertical into the frame join.
// Luma is averaged with its right neighbour on a horizontal half pel, and chroma is
// weighted between samples of its own kind two pixels apart. The two rows are then
// averaged on a vertical half pel. Pairs are {Y1, Cr, Y0, Cb}, ten bits each.
module halfpel_interp (
    input  wire        clk,
    input  wire        clk_compensated,
    input  wire        scan_en,
    input  wire        mc_enable,
    input  wire        c4_valid,

    input  wire [69:0] samples_a,
    input  wire [69:0] samples_b,
    input  wire [39:0] static_in,
    input  wire [1:0]  weight,
    input  wire        half_y_in,

    output wire [39:0] compensated_pair,
    output reg  [39:0] static_pair
);

    wire        a_clk;
    wire        b_clk;
    wire        s_clk;
    reg  [39:0] row_a;
    reg  [39:0] row_b;
    reg         half_y;

    // Rounded average, (a + b + 1) >> 1
    function automatic [9:0] average;
        input [9:0] a;
        input [9:0] b;
        begin
            average = {1'b0, a[9:1]} + {1'b0, b[9:1]} + {9'd0, a[0] | b[0]};
        end
    endfunction

    // Luma: right-neighbour average on a half pel
    function automatic [9:0] luma_mix;
        input [9:0] left;
        input [9:0] right;
        input       half;
        begin
            luma_mix = half ? average(left, right) : left;
        end
    endfunction

    // Chroma: (a*(4-w) + b*w + 2) >> 2
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic [9:0] chroma_mix;
        input [9:0] near;
        input [9:0] far;
        input [1:0] w;
        reg   [11:0] sum;
        begin
            sum = {2'b00, near} * {9'd0, 3'd4 - {1'b0, w}} + {2'b00, far} * {10'd0, w} + 12'd2;
            chroma_mix = sum[11:2];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // One row of the pair
    function automatic [39:0] row_mix;
        input [69:0] samples;
        input [1:0]  w;
        begin
            row_mix[39:30] = luma_mix(samples[19:10], samples[29:20], w[0]);
            row_mix[29:20] = chroma_mix(samples[49:40], samples[69:60], w);
            row_mix[19:10] = luma_mix(samples[9:0], samples[19:10], w[0]);
            row_mix[9:0] = chroma_mix(samples[39:30], samples[59:50], w);
        end
    endfunction

    // Horizontal stage
    clock_gate u_a_gate (
        .clk         (clk_compensated),
        .enable      (c4_valid & mc_enable),
        .test_enable (scan_en),
        .gated_clk   (a_clk)
    );

    always @(posedge a_clk) begin
        row_a <= row_mix(samples_a, weight);
        half_y <= half_y_in;
    end

    clock_gate u_b_gate (
        .clk         (clk_compensated),
        .enable      (c4_valid & mc_enable & half_y_in),
        .test_enable (scan_en),
        .gated_clk   (b_clk)
    );

    always @(posedge b_clk) begin
        row_b <= row_mix(samples_b, weight);
    end

    clock_gate u_s_gate (
        .clk         (clk),
        .enable      (c4_valid),
        .test_enable (scan_en),
        .gated_clk   (s_clk)
    );

    always @(posedge s_clk) begin
        static_pair <= static_in;
    end

    // Vertical half pel, ahead of the frame join register
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_vertical
            assign compensated_pair[10*k+9:10*k] = half_y ? average(row_a[10*k+9:10*k], row_b[10*k+9:10*k]) : row_a[10*k+9:10*k];
        end
    endgenerate

endmodule
