// Vector unit: scales each block vector on arrival and stores it in the vector RAMs.
// Each component v becomes fwd = (v*f + 32) >> 6, d_prev = -fwd and d_next = v - fwd.
// Block row r goes to the RAM of parity r & 1 only if the sequencer has finished
// row r-2 at its first vector and has not yet started row r; otherwise the row is
// dropped and read as zero vectors. A frame-start word that frame control does
// not take as the restart of a frame only makes us discard the vectors behind it.
// Nothing waits, so the vector FIFO only fills while this path is stopped or in
// reset.
module vector_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        vec_fifo_frame,
    input  wire [15:0] vec_fifo_payload,
    input  wire        vec_fifo_empty,
    output wire        vec_fifo_pop,
    output wire        frame_start,

    input  wire        convert,
    input  wire [7:0]  width8,
    input  wire        vector_restart,
    input  wire        vector_lead,
    input  wire        vector_lag,
    input  wire [6:0]  rows_started,
    input  wire [6:0]  rows_finished,
    input  wire [6:0]  query_row,
    output wire        row_ready,

    output wire [1:0]  write,
    output reg  [7:0]  write_address,
    output reg  [29:0] write_data
);

    wire        phase_clk;
    wire        v1_clk;
    wire        v2_clk;
    wire        vector_pop;
    wire        first;
    wire        last;
    wire        late;
    wire        early;
    wire        accept;
    wire [9:0]  forward_x;
    wire [4:0]  forward_y;
    reg  [6:0]  phase;
    reg  [6:0]  row;
    reg  [7:0]  column;
    reg         accepting;
    reg         discarding;
    reg         v1_valid;
    reg  [10:0] v1_x;
    reg  [4:0]  v1_y;
    reg  [7:0]  v1_column;
    reg  [6:0]  v1_row;
    reg         v1_last;
    reg         v2_valid;
    reg  [6:0]  v2_row;
    reg         v2_last;
    reg  [1:0]  stored;
    reg  [6:0]  stored_row_0;
    reg  [6:0]  stored_row_1;

    // (v*f + 32) >> 6 of a vector component
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic [9:0] forward_x_of;
        input [10:0] v;
        input [6:0]  f;
        reg signed [10:0] component;
        reg signed [7:0]  weight;
        reg signed [15:0] product;
        begin
            component = v;
            weight = {1'b0, f};
            product = component * weight + 16'sd32;
            forward_x_of = product[15:6];
        end
    endfunction

    function automatic [4:0] forward_y_of;
        input [4:0] v;
        input [6:0] f;
        reg signed [4:0]  component;
        reg signed [7:0]  weight;
        reg signed [10:0] product;
        begin
            component = v;
            weight = {1'b0, f};
            product = component * weight + 11'sd32;
            forward_y_of = product[10:6];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Pop every word
    assign vec_fifo_pop = ~vec_fifo_empty & convert;
    assign frame_start = vec_fifo_pop & vec_fifo_frame;
    assign vector_pop = vec_fifo_pop & ~vec_fifo_frame;

    // Row admission
    // While the vector unit leads, the sequencer is still in the old frame, so it
    // counts as having started and finished nothing of this one.
    assign first = column == 8'd0;
    assign last = column == width8 - 8'd1;
    assign late = ~vector_lead & (row < rows_started);
    assign early = (row >= 7'd2) & (vector_lead | (rows_finished + 7'd1 < row));
    assign accept = ~vector_lag & ~discarding & ~late & (first ? ~early : accepting);

    clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (vector_restart),
        .test_enable (scan_en),
        .gated_clk   (phase_clk)
    );

    always @(posedge phase_clk) begin
        phase <= vec_fifo_payload[6:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row <= 7'd0;
            column <= 8'd0;
            accepting <= 1'b0;
            discarding <= 1'b0;
        end else if (vector_restart) begin
            row <= 7'd0;
            column <= 8'd0;
            accepting <= 1'b0;
            discarding <= 1'b0;
        end else if (frame_start) begin
            discarding <= 1'b1;
        end else if (vector_pop) begin
            accepting <= accept;
            if (last) begin
                row <= row + 7'd1;
                column <= 8'd0;
            end else begin
                column <= column + 8'd1;
            end
        end
    end

    // V1: accepted vector
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v1_valid <= 1'b0;
            v2_valid <= 1'b0;
        end else begin
            v1_valid <= vector_pop & accept;
            v2_valid <= v1_valid;
        end
    end

    clock_gate u_v1_gate (
        .clk         (clk),
        .enable      (vector_pop & accept),
        .test_enable (scan_en),
        .gated_clk   (v1_clk)
    );

    always @(posedge v1_clk) begin
        v1_x <= vec_fifo_payload[15:5];
        v1_y <= vec_fifo_payload[4:0];
        v1_column <= column;
        v1_row <= row;
        v1_last <= last;
    end

    // V2: scaled displacements, written from this register
    assign forward_x = forward_x_of(v1_x, phase);
    assign forward_y = forward_y_of(v1_y, phase);

    clock_gate u_v2_gate (
        .clk         (clk),
        .enable      (v1_valid),
        .test_enable (scan_en),
        .gated_clk   (v2_clk)
    );

    always @(posedge v2_clk) begin
        write_address <= v1_column;
        write_data[9:0] <= 10'd0 - forward_x;
        write_data[14:10] <= 5'd0 - forward_y;
        write_data[24:15] <= v1_x[9:0] - forward_x;
        write_data[29:25] <= v1_y - forward_y;
        v2_row <= v1_row;
        v2_last <= v1_last;
    end

    assign write[0] = v2_valid & ~v2_row[0];
    assign write[1] = v2_valid & v2_row[0];

    // Complete rows, for the sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored <= 2'b00;
            stored_row_0 <= 7'd0;
            stored_row_1 <= 7'd0;
        end else if (vector_restart) begin
            stored <= 2'b00;
        end else if (v2_valid & v2_last) begin
            stored[v2_row[0]] <= 1'b1;
            if (v2_row[0]) begin
                stored_row_1 <= v2_row;
            end else begin
                stored_row_0 <= v2_row;
            end
        end
    end

    assign row_ready = ~vector_lag & (query_row[0] ? (stored[1] & (stored_row_1 == query_row)) : (stored[0] & (stored_row_0 == query_row)));

endmodule
