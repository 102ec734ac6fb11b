// Output writer: median of five per component and the output FIFO word.
// In convert mode each of the four components is the median of the compensated
// pairs, their blend and both static pairs, registered in C8 and pushed in C9.
// In pass-through the join and blend stages are stopped, and the passed frame's
// static pair goes from C5 into the word register, so it is pushed in C6. The
// latency probe's mark still comes in C9, through a three-stage delay, so that
// the performance counters read the same in every mode.
// Every Y and C sample of the word is limited to 4..1019, since the serial
// interfaces that the output feeds reserve 0 to 3 and 1020 to 1023 for timing
// references.
module output_writer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        flush,
    input  wire [1:0]  mode,

    input  wire        c5_valid,
    input  wire        c5_line_start,
    input  wire        c5_frame_start,
    input  wire        c5_probe,
    input  wire [39:0] prev_static,
    input  wire [39:0] next_static,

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
    output reg         probe_push
);

    localparam [1:0] MODE_CONVERT = 2'd1;
    localparam [1:0] MODE_NEXT    = 2'd3;

    wire        pass;
    wire        pass_valid;
    wire        data_clk;
    wire [39:0] medians;
    wire [39:0] pass_pair;
    wire [39:0] selected;
    wire [39:0] limited;
    reg  [2:0]  probe_delay;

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

    // Pass-through pairs from C5
    assign pass = mode[1];
    assign pass_valid = c5_valid & pass;
    assign pass_pair = (mode == MODE_NEXT) ? next_static : prev_static;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_fifo_push <= 1'b0;
            probe_delay <= 3'd0;
            probe_push <= 1'b0;
        end else begin
            out_fifo_push <= (c8_valid | pass_valid) & ~flush;
            probe_delay <= {probe_delay[1:0], pass_valid & c5_probe} & ~{3{flush}};
            probe_push <= ((c8_valid & c8_probe) | probe_delay[2]) & ~flush;
        end
    end

    // Sample limit
    // Codes 0 to 3 and 1020 to 1023 are reserved for timing references, so
    // each of the four samples of the selected word (Y0, Cb, Y1, Cr) is
    // limited to 4..1019. Only its low three bits can change.
    assign selected = c8_valid ? ((mode == MODE_CONVERT) ? medians : static_first) : pass_pair;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_limit
            wire [9:0] sample;
            assign sample = selected[10*k+9:10*k];
            assign limited[10*k+9:10*k] = (sample < 10'd4)    ? 10'd4 :
                                          (sample > 10'd1019) ? 10'd1019 : sample;
        end
    endgenerate

    // Word register
    // A pair that is still in C8 after a change out of convert mode goes
    // first. In legal operation the pipeline is empty at a mode change.
    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (c8_valid | pass_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        if (c8_valid) begin
            out_fifo_data[41] <= c8_line_start;
            out_fifo_data[40] <= c8_frame_start;
        end else begin
            out_fifo_data[41] <= c5_line_start;
            out_fifo_data[40] <= c5_frame_start;
        end
        out_fifo_data[39:0] <= limited;
    end

endmodule
