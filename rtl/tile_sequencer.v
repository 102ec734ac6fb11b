// Tile sequencer: walks the output lines of a frame one pixel pair at a time.
// Output line y starts once source line min(y+5, H-1) is written in every frame
// of the mode, and at the first line of a block row we take its vectors if the row
// is complete, or zero vectors and the late flag if not. A tile is issued only when
// the output FIFO has room for it and for every tile in flight, so nothing after the
// request register (C0) ever stalls.
module tile_sequencer #(
    parameter TILE_PAIRS = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [1:0]  mode,
    input  wire [7:0]  width8,
    input  wire [3:0]  height48,
    input  wire        frame_start,
    input  wire [9:0]  prev_lines_written,
    input  wire [9:0]  next_lines_written,
    output reg  [9:0]  lines_fetched,

    output wire [6:0]  query_row,
    input  wire        row_ready,
    output wire        vector_late,
    output reg  [6:0]  rows_started,
    output wire [6:0]  rows_finished,
    output wire [1:0]  vector_read,
    output wire [7:0]  vector_address,
    output wire [1:0]  vector_capture,
    input  wire [29:0] vector_data_0,
    input  wire [29:0] vector_data_1,

    input  wire [5:0]  out_fifo_free,
    input  wire        pair_push,
    input  wire        advance,

    output reg         s2_valid,
    output wire [10:0] tile_x,
    output reg  [8:0]  tile_word,
    output reg  [1:0]  tile_offset,
    output reg  [9:0]  tile_y,
    output reg  [3:0]  tile_slot,
    output reg         tile_line_start,
    output wire [9:0]  prev_dx,
    output wire [4:0]  prev_dy,
    output wire [9:0]  next_dx,
    output wire [4:0]  next_dy,

    output reg         s3_valid,
    output reg         c0_valid,
    output reg         c0_new,
    output reg         c0_line_first,
    output reg         c0_line_last,
    output wire        c0_exit,
    input  wire        probe_start,
    output reg         c1_valid,
    output reg         c2_valid,
    output reg         c3_valid,
    output reg         c4_valid,
    output reg         c5_valid,
    output reg         c5_line_start,
    output reg         c5_frame_start,
    output reg         c5_probe
);

    localparam [1:0] MODE_IDLE    = 2'd0;
    localparam [1:0] MODE_CONVERT = 2'd1;
    localparam [1:0] MODE_PREV    = 2'd2;
    localparam [1:0] MODE_NEXT    = 2'd3;
    localparam [5:0] PAIRS        = TILE_PAIRS[5:0];

    wire        s1_clk;
    wire        s2_clk;
    wire        convert;
    wire        use_prev;
    wire        use_next;
    wire [9:0]  height;
    wire [9:0]  last_line;
    wire [9:0]  need_line;
    wire        lines_ready;
    wire        line_start;
    wire        row_first;
    wire        credit;
    wire        issue;
    wire        block_first;
    wire        last_tile;
    wire        vector_used;
    wire [29:0] vector_word;
    wire        count_clk;
    wire        lines_clk;
    reg         frame_open;
    reg         running;
    reg  [9:0]  y;
    reg  [3:0]  slot;
    reg  [9:0]  x_pair;
    reg  [8:0]  x_word;
    reg  [1:0]  x_offset;
    reg         row_zero;
    reg  [5:0]  in_flight;

    reg         s1_valid;
    reg  [9:0]  s1_x_pair;
    reg  [8:0]  s1_word;
    reg  [1:0]  s1_offset;
    reg  [9:0]  s1_y;
    reg  [3:0]  s1_slot;
    reg         s1_line_first;
    reg         s1_line_last;
    reg         s1_frame_first;
    reg         s1_vector_read;
    reg         s1_vector_used;
    reg         s1_parity;
    reg  [9:0]  s2_x_pair;
    reg         s2_line_last;
    reg         s2_frame_first;
    reg         s2_vector_used;
    reg         s2_parity;
    reg         s3_line_first;
    reg         s3_line_last;
    reg         s3_frame_first;
    reg         c0_frame_first;
    reg         c1_line_start;
    reg         c1_frame_start;
    reg         c1_probe;
    reg         c2_line_start;
    reg         c2_frame_start;
    reg         c2_probe;
    reg         c3_line_start;
    reg         c3_frame_start;
    reg         c3_probe;
    reg         c4_line_start;
    reg         c4_frame_start;
    reg         c4_probe;

    assign convert = mode == MODE_CONVERT;
    assign use_prev = convert | (mode == MODE_PREV);
    assign use_next = convert | (mode == MODE_NEXT);

    // Line start condition
    assign height = {1'b0, height48, 5'd0} + {2'b00, height48, 4'd0};
    assign last_line = height - 10'd1;
    assign need_line = (y + 10'd5 > last_line) ? last_line : y + 10'd5;
    assign lines_ready = (~use_prev | (prev_lines_written > need_line)) & (~use_next | (next_lines_written > need_line));
    assign line_start = (mode != MODE_IDLE) & frame_open & ~running & lines_ready;
    assign row_first = y[2:0] == 3'd0;
    assign query_row = y[9:3];
    assign vector_late = line_start & row_first & convert & ~row_ready;
    assign rows_finished = lines_fetched[9:3];

    // Tile issue
    assign credit = {1'b0, in_flight} + {1'b0, PAIRS} <= {1'b0, out_fifo_free};
    assign issue = (mode != MODE_IDLE) & running & advance & credit;
    assign block_first = x_pair[1:0] == 2'd0;
    assign last_tile = x_pair == {width8 - 8'd1, 2'b11};
    assign vector_used = convert & ~row_zero;

    // The tile counters change only at a frame start, a line start or an
    // issue, and take the clock only then.
    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (frame_start | line_start | issue),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open <= 1'b0;
            running <= 1'b0;
            y <= 10'd0;
            slot <= 4'd0;
            x_pair <= 10'd0;
            x_word <= 9'd0;
            x_offset <= 2'd0;
            row_zero <= 1'b0;
            rows_started <= 7'd0;
        end else if (frame_start) begin
            frame_open <= 1'b1;
            running <= 1'b0;
            y <= 10'd0;
            slot <= 4'd0;
            x_pair <= 10'd0;
            x_word <= 9'd0;
            x_offset <= 2'd0;
            rows_started <= 7'd0;
        end else if (line_start) begin
            running <= 1'b1;
            if (row_first) begin
                row_zero <= ~row_ready;
                rows_started <= rows_started + 7'd1;
            end
        end else if (issue) begin
            if (last_tile) begin
                running <= 1'b0;
                frame_open <= y != last_line;
                y <= y + 10'd1;
                slot <= (slot == 4'd11) ? 4'd0 : slot + 4'd1;
                x_pair <= 10'd0;
                x_word <= 9'd0;
                x_offset <= 2'd0;
            end else begin
                x_pair <= x_pair + 10'd1;
                x_word <= x_word + {8'd0, x_offset != 2'd0};
                x_offset <= (x_offset == 2'd0) ? 2'd2 : x_offset - 2'd1;
            end
        end
    end

    // Pairs in flight, for the output FIFO credit
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= 6'd0;
        end else if (frame_start) begin
            in_flight <= 6'd0;
        end else begin
            in_flight <= in_flight + (issue ? PAIRS : 6'd0) - {5'd0, pair_push};
        end
    end

    // Vector read for the first tile of each block
    assign vector_read[0] = issue & block_first & vector_used & ~y[3];
    assign vector_read[1] = issue & block_first & vector_used & y[3];
    assign vector_address = x_pair[9:2];
    assign vector_capture[0] = advance & s1_valid & s1_vector_read & ~s1_parity;
    assign vector_capture[1] = advance & s1_valid & s1_vector_read & s1_parity;

    // Address stages S1 and S2
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            c0_valid <= 1'b0;
            c0_new <= 1'b0;
        end else if (frame_start) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            c0_valid <= 1'b0;
            c0_new <= 1'b0;
        end else begin
            c0_new <= advance & s3_valid;
            if (advance) begin
                s1_valid <= issue;
                s2_valid <= s1_valid;
                s3_valid <= s2_valid;
                c0_valid <= s3_valid;
            end
        end
    end

    clock_gate u_s1_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (s1_clk)
    );

    always @(posedge s1_clk) begin
        s1_x_pair <= x_pair;
        s1_word <= x_word;
        s1_offset <= x_offset;
        s1_y <= y;
        s1_slot <= slot;
        s1_line_first <= x_pair == 10'd0;
        s1_line_last <= last_tile;
        s1_frame_first <= (x_pair == 10'd0) & (y == 10'd0);
        s1_vector_read <= block_first & vector_used;
        s1_vector_used <= vector_used;
        s1_parity <= y[3];
    end

    clock_gate u_s2_gate (
        .clk         (clk),
        .enable      (advance & s1_valid),
        .test_enable (scan_en),
        .gated_clk   (s2_clk)
    );

    always @(posedge s2_clk) begin
        s2_x_pair <= s1_x_pair;
        tile_word <= s1_word;
        tile_offset <= s1_offset;
        tile_y <= s1_y;
        tile_slot <= s1_slot;
        tile_line_start <= s1_line_first;
        s2_line_last <= s1_line_last;
        s2_frame_first <= s1_frame_first;
        s2_vector_used <= s1_vector_used;
        s2_parity <= s1_parity;
    end

    // Displacements of the tile in S2
    assign tile_x = {s2_x_pair, 1'b0};
    assign vector_word = s2_parity ? vector_data_1 : vector_data_0;
    assign prev_dx = s2_vector_used ? vector_word[9:0] : 10'd0;
    assign prev_dy = s2_vector_used ? vector_word[14:10] : 5'd0;
    assign next_dx = s2_vector_used ? vector_word[24:15] : 10'd0;
    assign next_dy = s2_vector_used ? vector_word[29:25] : 5'd0;

    // Tags of S3 and C0
    always @(posedge clk) begin
        if (advance) begin
            s3_line_first <= tile_line_start;
            s3_line_last <= s2_line_last;
            s3_frame_first <= s2_frame_first;
            c0_line_first <= s3_line_first;
            c0_line_last <= s3_line_last;
            c0_frame_first <= s3_frame_first;
        end
    end

    // Lines fully fetched; the last tile's reads are done once it leaves C0
    assign c0_exit = c0_valid & advance;

    clock_gate u_lines_gate (
        .clk         (clk),
        .enable      (frame_start | (c0_exit & c0_line_last)),
        .test_enable (scan_en),
        .gated_clk   (lines_clk)
    );

    always @(posedge lines_clk or negedge rst_n) begin
        if (!rst_n) begin
            lines_fetched <= 10'd0;
        end else if (frame_start) begin
            lines_fetched <= 10'd0;
        end else if (c0_exit & c0_line_last) begin
            lines_fetched <= lines_fetched + 10'd1;
        end
    end

    // Tags from C1 to C5, which never stall
    // The latency probe marks a tile that left C0 in its first cycle there.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c1_valid <= 1'b0;
            c2_valid <= 1'b0;
            c3_valid <= 1'b0;
            c4_valid <= 1'b0;
            c5_valid <= 1'b0;
        end else if (frame_start) begin
            c1_valid <= 1'b0;
            c2_valid <= 1'b0;
            c3_valid <= 1'b0;
            c4_valid <= 1'b0;
            c5_valid <= 1'b0;
        end else begin
            c1_valid <= c0_exit;
            c2_valid <= c1_valid;
            c3_valid <= c2_valid;
            c4_valid <= c3_valid;
            c5_valid <= c4_valid;
        end
    end

    always @(posedge clk) begin
        c1_line_start <= c0_line_first;
        c1_frame_start <= c0_frame_first;
        c1_probe <= probe_start;
        c2_line_start <= c1_line_start;
        c2_frame_start <= c1_frame_start;
        c2_probe <= c1_probe;
        c3_line_start <= c2_line_start;
        c3_frame_start <= c2_frame_start;
        c3_probe <= c2_probe;
        c4_line_start <= c3_line_start;
        c4_frame_start <= c3_frame_start;
        c4_probe <= c3_probe;
        c5_line_start <= c4_line_start;
        c5_frame_start <= c4_frame_start;
        c5_probe <= c4_probe;
    end

endmodule
