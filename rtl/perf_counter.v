// Line cycle and fetch latency counters, and the maxima that the host reads.
// A line's count covers the cycles that its tiles spend in C0 plus the fixed tail to
// the push of its last pair, so cycles in which the sequencer is held are left out.
// The latency probe follows one conflict-free tile at a time from C0 to its push.
module perf_counter (
    input  wire        clk,
    input  wire        clk_free,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        flush,

    input  wire        c0_valid,
    input  wire        c0_new,
    input  wire        c0_line_first,
    input  wire        c0_line_last,
    input  wire        c0_exit,
    output wire        probe_start,
    input  wire        probe_push,

    input  wire        flags_clear,
    output reg  [15:0] line_cycles_max,
    output reg  [7:0]  fetch_latency_max
);

    // Cycles from C0 to the push in C9
    localparam [15:0] PIPE_TAIL = 16'd9;

    wire        line_clk;
    wire        line_max_clk;
    wire        latency_max_clk;
    wire [15:0] line_count_now;
    wire [15:0] line_total;
    wire        line_end;
    wire        line_update;
    wire [7:0]  latency;
    wire        latency_end;
    wire        latency_update;
    reg  [15:0] line_count;
    reg         probe_active;
    reg  [7:0]  probe_count;

    // Line cycles
    assign line_count_now = (c0_new & c0_line_first) ? 16'd1 : line_count + 16'd1;
    assign line_end = c0_exit & c0_line_last;
    assign line_total = line_count_now + PIPE_TAIL;
    assign line_update = line_end & (line_total > line_cycles_max);

    clock_gate u_line_gate (
        .clk         (clk),
        .enable      (c0_valid),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always @(posedge line_clk) begin
        line_count <= line_count_now;
    end

    // Latency probe
    assign probe_start = c0_new & c0_exit & ~probe_active;
    assign latency_end = probe_push & probe_active;
    assign latency = probe_count + 8'd1;
    assign latency_update = latency_end & (latency > fetch_latency_max);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_active <= 1'b0;
            probe_count <= 8'd0;
        end else if (flush) begin
            probe_active <= 1'b0;
            probe_count <= 8'd0;
        end else if (probe_start) begin
            probe_active <= 1'b1;
            probe_count <= 8'd1;
        end else if (latency_end) begin
            probe_active <= 1'b0;
        end else if (probe_active) begin
            probe_count <= probe_count + 8'd1;
        end
    end

    // Maxima
    clock_gate u_line_max_gate (
        .clk         (clk_free),
        .enable      (flags_clear | line_update),
        .test_enable (scan_en),
        .gated_clk   (line_max_clk)
    );

    always @(posedge line_max_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_cycles_max <= 16'd0;
        end else begin
            line_cycles_max <= flags_clear ? 16'd0 : line_total;
        end
    end

    clock_gate u_latency_max_gate (
        .clk         (clk_free),
        .enable      (flags_clear | latency_update),
        .test_enable (scan_en),
        .gated_clk   (latency_max_clk)
    );

    always @(posedge latency_max_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_latency_max <= 8'd0;
        end else begin
            fetch_latency_max <= flags_clear ? 8'd0 : latency;
        end
    end

endmodule
