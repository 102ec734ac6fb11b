// Frame join (C5): brings the pairs of both frames onto the mix path.
// Both frames leave C4 in the same cycle because they share one issue point. Only
// convert mode uses this stage: in pass-through the output writer takes the static
// pair straight from C5, and the branch that clocks us is stopped.
module frame_join (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        flush,
    input  wire [1:0]  mode,

    input  wire        c5_valid,
    input  wire        c5_line_start,
    input  wire        c5_frame_start,
    input  wire        c5_probe,
    input  wire [39:0] prev_compensated,
    input  wire [39:0] prev_static,
    input  wire [39:0] next_compensated,
    input  wire [39:0] next_static,

    output reg         c6_valid,
    output reg         c6_line_start,
    output reg         c6_frame_start,
    output reg         c6_probe,
    output reg  [39:0] compensated_prev,
    output reg  [39:0] compensated_next,
    output reg  [39:0] static_first,
    output reg  [39:0] static_second
);

    localparam [1:0] MODE_CONVERT = 2'd1;
    localparam [1:0] MODE_NEXT    = 2'd3;

    wire first_clk;
    wire convert_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c6_valid <= 1'b0;
        end else begin
            c6_valid <= c5_valid & (mode == MODE_CONVERT) & ~flush;
        end
    end

    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (c5_valid),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    always @(posedge first_clk) begin
        c6_line_start <= c5_line_start;
        c6_frame_start <= c5_frame_start;
        c6_probe <= c5_probe;
        static_first <= (mode == MODE_NEXT) ? next_static : prev_static;
    end

    clock_gate u_convert_gate (
        .clk         (clk),
        .enable      (c5_valid & (mode == MODE_CONVERT)),
        .test_enable (scan_en),
        .gated_clk   (convert_clk)
    );

    always @(posedge convert_clk) begin
        compensated_prev <= prev_compensated;
        compensated_next <= next_compensated;
        static_second <= next_static;
    end

endmodule
