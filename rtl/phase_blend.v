// Phase blend (C6 and C7): B = (P*(64-f) + N*f + 32) >> 6 per component.
// We compute it as P + (((N-P)*f + 32) >> 6), which is the same value because
// 64*P divides exactly, with the product in C6 and the sum in C7. The candidates
// for the median travel alongside.
module phase_blend (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        flush,
    input  wire [1:0]  mode,
    input  wire [6:0]  phase,

    input  wire        c6_valid,
    input  wire        c6_line_start,
    input  wire        c6_frame_start,
    input  wire        c6_probe,
    input  wire [39:0] compensated_prev,
    input  wire [39:0] compensated_next,
    input  wire [39:0] static_first,
    input  wire [39:0] static_second,

    output reg         c8_valid,
    output reg         c8_line_start,
    output reg         c8_frame_start,
    output reg         c8_probe,
    output reg  [39:0] blend_prev,
    output reg  [39:0] blend_next,
    output reg  [39:0] blended,
    output reg  [39:0] blend_static_first,
    output reg  [39:0] blend_static_second,
    output wire        busy
);

    localparam [1:0] MODE_CONVERT = 2'd1;

    wire        convert;
    wire        c7_first_clk;
    wire        c7_convert_clk;
    wire        c8_first_clk;
    wire        c8_convert_clk;
    wire [71:0] products;
    wire [39:0] sums;
    reg         c7_valid;
    reg         c7_line_start;
    reg         c7_frame_start;
    reg         c7_probe;
    reg  [71:0] c7_products;
    reg  [39:0] c7_prev;
    reg  [39:0] c7_next;
    reg  [39:0] c7_static_first;
    reg  [39:0] c7_static_second;

    // (N - P) * f, at most 1023 * 64 in size
    function automatic [17:0] blend_product;
        input [9:0] p;
        input [9:0] n;
        input [6:0] f;
        reg signed [10:0] difference;
        reg signed [7:0]  weight;
        reg signed [17:0] product;
        begin
            difference = {1'b0, n} - {1'b0, p};
            weight = {1'b0, f};
            product = difference * weight;
            blend_product = product;
        end
    endfunction

    // P + ((product + 32) >> 6), which always lies between P and N
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic [9:0] blend_sum;
        input [9:0]  p;
        input [17:0] product;
        reg   [17:0] rounded;
        reg   [11:0] sum;
        begin
            rounded = product + 18'd32;
            sum = {2'b00, p} + rounded[17:6];
            blend_sum = sum[9:0];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    assign convert = mode == MODE_CONVERT;
    assign busy = c7_valid | c8_valid;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_component
            assign products[18*k+17:18*k] = blend_product(compensated_prev[10*k+9:10*k], compensated_next[10*k+9:10*k], phase);
            assign sums[10*k+9:10*k] = blend_sum(c7_prev[10*k+9:10*k], c7_products[18*k+17:18*k]);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c7_valid <= 1'b0;
            c8_valid <= 1'b0;
        end else begin
            c7_valid <= c6_valid & ~flush;
            c8_valid <= c7_valid & ~flush;
        end
    end

    // C6: products
    clock_gate u_c7_first_gate (
        .clk         (clk),
        .enable      (c6_valid),
        .test_enable (scan_en),
        .gated_clk   (c7_first_clk)
    );

    always @(posedge c7_first_clk) begin
        c7_line_start <= c6_line_start;
        c7_frame_start <= c6_frame_start;
        c7_probe <= c6_probe;
        c7_static_first <= static_first;
    end

    clock_gate u_c7_convert_gate (
        .clk         (clk),
        .enable      (c6_valid & convert),
        .test_enable (scan_en),
        .gated_clk   (c7_convert_clk)
    );

    always @(posedge c7_convert_clk) begin
        c7_products <= products;
        c7_prev <= compensated_prev;
        c7_next <= compensated_next;
        c7_static_second <= static_second;
    end

    // C7: sums
    clock_gate u_c8_first_gate (
        .clk         (clk),
        .enable      (c7_valid),
        .test_enable (scan_en),
        .gated_clk   (c8_first_clk)
    );

    always @(posedge c8_first_clk) begin
        c8_line_start <= c7_line_start;
        c8_frame_start <= c7_frame_start;
        c8_probe <= c7_probe;
        blend_static_first <= c7_static_first;
    end

    clock_gate u_c8_convert_gate (
        .clk         (clk),
        .enable      (c7_valid & convert),
        .test_enable (scan_en),
        .gated_clk   (c8_convert_clk)
    );

    always @(posedge c8_convert_clk) begin
        blended <= sums;
        blend_prev <= c7_prev;
        blend_next <= c7_next;
        blend_static_second <= c7_static_second;
    end

endmodule
