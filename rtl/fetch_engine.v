// Fetch engine of one frame: turns a tile and its displacement into RAM requests.
// S2 clamps the rows and the window b..b+3 of the compensated rows, and S3 finds
// their words and checks them against the word caches, whose tags are updated as
// the tile enters the request register (C0), so the next tile already sees words
// that are still on their way. C0 holds the six requests until all are served.
module fetch_engine (
    input  wire        clk,
    input  wire        clk_compensated,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        flush,

    input  wire        frame_enable,
    input  wire        mc_enable,
    input  wire [7:0]  width8,
    input  wire [3:0]  height48,

    input  wire        advance,
    input  wire        s2_valid,
    input  wire [10:0] tile_x,
    input  wire [8:0]  tile_word,
    input  wire [1:0]  tile_offset,
    input  wire [9:0]  tile_y,
    input  wire [3:0]  tile_slot,
    input  wire        tile_line_start,
    input  wire [9:0]  dx,
    input  wire [4:0]  dy,
    input  wire        s3_valid,

    output wire [5:0]  request,
    output wire [17:0] request_ram,
    output wire [59:0] request_address,
    output wire [6:0]  same_word,
    input  wire [5:0]  served,
    output wire        hold,

    output wire [5:0]  fill,
    output wire [16:0] extract_params
);

    wire        s3_clk;
    wire        s3_compensated_clk;
    wire        c0_clk;
    wire        c0_compensated_clk;
    wire        tag_a_clk;
    wire        tag_b_clk;
    wire        tag_s_clk;

    // S2: window and rows
    wire [11:0] x_shifted;
    wire        left;
    wire        right;
    wire [10:0] even_start;
    wire        odd;
    wire [10:0] window_max;
    wire        left_one;
    wire        right_two;
    wire [10:0] window_start;
    wire [5:0]  y_index;
    wire [9:0]  height;
    wire [9:0]  last_line;
    wire [10:0] y_a;
    wire [10:0] y_b;
    wire [5:0]  slot_sum_a;
    wire [5:0]  slot_sum_b;
    wire [3:0]  slot_a_next;
    wire [3:0]  slot_b_next;

    reg  [10:0] s3_start;
    reg  [5:0]  s3_y_index;
    reg  [1:0]  s3_c_mode;
    reg  [1:0]  s3_weight;
    reg         s3_half_y;
    reg  [3:0]  s3_slot_a;
    reg  [3:0]  s3_slot_b;
    reg  [3:0]  s3_slot_s;
    reg  [8:0]  s3_word_s;
    reg  [1:0]  s3_offset_s;
    reg         s3_line_start;

    // S3: words, hits and merges
    /* verilator lint_off UNUSEDSIGNAL */
    wire [20:0] start_scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [8:0]  word0;
    wire [8:0]  word1;
    wire [1:0]  start_offset;
    wire [8:0]  word_s1;
    wire        two_static;
    wire        need_a;
    wire        need_b;
    wire        need_s;
    wire [7:0]  even_tag;
    wire [7:0]  odd_tag;
    wire [7:0]  static_even_tag;
    wire [7:0]  static_odd_tag;
    wire        hit_a_even;
    wire        hit_a_odd;
    wire        hit_b_even;
    wire        hit_b_odd;
    wire        hit_s_even;
    wire        hit_s_odd;
    wire [5:0]  pend_next;
    wire        write_s_even;
    wire        write_s_odd;
    wire        enter;

    reg  [1:0]  tag_a_valid;
    reg  [3:0]  tag_a_slot;
    reg  [7:0]  tag_a_even;
    reg  [7:0]  tag_a_odd;
    reg  [1:0]  tag_b_valid;
    reg  [3:0]  tag_b_slot;
    reg  [7:0]  tag_b_even;
    reg  [7:0]  tag_b_odd;
    reg  [1:0]  tag_s_valid;
    reg  [3:0]  tag_s_slot;
    reg  [7:0]  tag_s_even;
    reg  [7:0]  tag_s_odd;

    // C0: request register
    reg  [5:0]  pend;
    reg  [5:0]  ram_a;
    reg  [5:0]  ram_b;
    reg  [5:0]  ram_s;
    reg         half_a;
    reg         half_b;
    reg         half_s;
    reg  [8:0]  c0_word0;
    reg  [8:0]  c0_word1;
    reg  [8:0]  c0_word_s0;
    reg  [8:0]  c0_word_s1;
    reg  [6:0]  c0_same;
    reg  [16:0] c0_params;

    // Line slot of a row (0..11) to its RAM and half
    function automatic [6:0] slot_decode;
        input [3:0] slot;
        reg   [2:0] index;
        begin
            index = (slot >= 4'd6) ? slot[2:0] - 3'd6 : slot[2:0];
            slot_decode[6] = slot >= 4'd6;
            slot_decode[5:0] = 6'b000001 << index;
        end
    endfunction

    // Row slot after a vertical shift, wrapped to 0..11
    function automatic [3:0] slot_wrap;
        input [5:0] sum;
        begin
            if (sum[5]) begin
                slot_wrap = sum[3:0] + 4'd12;
            end else if (sum >= 6'd12) begin
                slot_wrap = sum[3:0] - 4'd12;
            end else begin
                slot_wrap = sum[3:0];
            end
        end
    endfunction

    // Horizontal window
    assign x_shifted = {1'b0, tile_x} + {{3{dx[9]}}, dx[9:1]};
    assign left = x_shifted[11];
    assign even_start = {x_shifted[10:1], 1'b0};
    assign odd = x_shifted[0];
    assign window_max = {width8 - 8'd1, 3'b100};
    assign right = ~left & (even_start > window_max);
    assign left_one = x_shifted == 12'hfff;
    assign right_two = x_shifted == {1'b0, width8 - 8'd1, 3'b110};
    assign window_start = left ? 11'd0 : (right ? window_max : even_start);

    // Luma positions within the window, clamped at the line ends
    assign y_index = left ? {1'b0, left_one, 4'b0000} : (right ? {5'b11111, ~right_two} : {1'b1, odd, odd, ~odd, 1'b0, odd});

    // Vertical rows, clamped to the frame
    assign height = {1'b0, height48, 5'd0} + {2'b00, height48, 4'd0};
    assign last_line = height - 10'd1;
    assign y_a = {1'b0, tile_y} + {{7{dy[4]}}, dy[4:1]};
    assign y_b = y_a + 11'd1;
    assign slot_sum_a = {2'b00, tile_slot} + {{3{dy[4]}}, dy[3:1]};
    assign slot_sum_b = slot_sum_a + 6'd1;
    assign slot_a_next = y_a[10] ? 4'd0 : ((y_a[9:0] > last_line) ? 4'd11 : slot_wrap(slot_sum_a));
    assign slot_b_next = y_b[10] ? 4'd0 : ((y_b[9:0] > last_line) ? 4'd11 : slot_wrap(slot_sum_b));

    // The compensated rows' fields sit on the compensated branch, which
    // runs in convert mode only.
    clock_gate u_s3_compensated_gate (
        .clk         (clk_compensated),
        .enable      (advance & s2_valid),
        .test_enable (scan_en),
        .gated_clk   (s3_compensated_clk)
    );

    always @(posedge s3_compensated_clk) begin
        s3_start <= window_start;
        s3_y_index <= y_index;
        s3_c_mode <= {right, left};
        s3_weight <= {odd, dx[0]};
        s3_half_y <= dy[0];
        s3_slot_a <= slot_a_next;
        s3_slot_b <= slot_b_next;
    end

    clock_gate u_s3_gate (
        .clk         (clk),
        .enable      (advance & s2_valid),
        .test_enable (scan_en),
        .gated_clk   (s3_clk)
    );

    always @(posedge s3_clk) begin
        s3_slot_s <= tile_slot;
        s3_word_s <= tile_word;
        s3_offset_s <= tile_offset;
        s3_line_start <= tile_line_start;
    end

    // Word addresses: b/3 by a reciprocal, exact for b below 2048
    assign start_scaled = s3_start * 10'd683;
    assign word0 = start_scaled[19:11];
    assign word1 = word0 + 9'd1;
    assign start_offset = s3_start[1:0] - (word0[1:0] + {word0[0], 1'b0});
    assign word_s1 = s3_word_s + 9'd1;
    assign two_static = s3_offset_s == 2'd2;

    // Rows needed by this tile
    assign need_a = mc_enable;
    assign need_b = mc_enable & s3_half_y;
    assign need_s = frame_enable;

    // Cache hits
    // Entry 0 of a row holds its even word and entry 1 its odd word, so a tag
    // keeps word / 2. Of words w and w+1 the odd one is w / 2 and the even one
    // is w / 2 rounded up.
    assign even_tag = word0[8:1] + {7'd0, word0[0]};
    assign odd_tag = word0[8:1];
    assign static_even_tag = s3_word_s[8:1] + {7'd0, s3_word_s[0]};
    assign static_odd_tag = s3_word_s[8:1];
    assign hit_a_even = ~s3_line_start & tag_a_valid[0] & (tag_a_slot == s3_slot_a) & (tag_a_even == even_tag);
    assign hit_a_odd = ~s3_line_start & tag_a_valid[1] & (tag_a_slot == s3_slot_a) & (tag_a_odd == odd_tag);
    assign hit_b_even = ~s3_line_start & tag_b_valid[0] & (tag_b_slot == s3_slot_b) & (tag_b_even == even_tag);
    assign hit_b_odd = ~s3_line_start & tag_b_valid[1] & (tag_b_slot == s3_slot_b) & (tag_b_odd == odd_tag);
    assign hit_s_even = ~s3_line_start & tag_s_valid[0] & (tag_s_slot == s3_slot_s) & (tag_s_even == static_even_tag);
    assign hit_s_odd = ~s3_line_start & tag_s_valid[1] & (tag_s_slot == s3_slot_s) & (tag_s_odd == static_odd_tag);

    assign pend_next[0] = need_a & ~(word0[0] ? hit_a_odd : hit_a_even);
    assign pend_next[1] = need_a & ~(word0[0] ? hit_a_even : hit_a_odd);
    assign pend_next[2] = need_b & ~(word0[0] ? hit_b_odd : hit_b_even);
    assign pend_next[3] = need_b & ~(word0[0] ? hit_b_even : hit_b_odd);
    assign pend_next[4] = need_s & ~(s3_word_s[0] ? hit_s_odd : hit_s_even);
    assign pend_next[5] = need_s & two_static & ~(s3_word_s[0] ? hit_s_even : hit_s_odd);

    // Tag update as the tile enters C0
    // A row that the tile does not use keeps its tags, except at a line start,
    // when every tag that the first tile does not write is cleared.
    assign enter = advance & s3_valid;
    assign write_s_even = need_s & (~s3_word_s[0] | two_static);
    assign write_s_odd = need_s & (s3_word_s[0] | two_static);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_a_valid <= 2'b00;
            tag_b_valid <= 2'b00;
            tag_s_valid <= 2'b00;
        end else if (flush) begin
            tag_a_valid <= 2'b00;
            tag_b_valid <= 2'b00;
            tag_s_valid <= 2'b00;
        end else if (enter) begin
            tag_a_valid <= need_a ? 2'b11 : tag_a_valid & {2{~s3_line_start}};
            tag_b_valid <= need_b ? 2'b11 : tag_b_valid & {2{~s3_line_start}};
            tag_s_valid[0] <= write_s_even | (tag_s_valid[0] & ~s3_line_start);
            tag_s_valid[1] <= write_s_odd | (tag_s_valid[1] & ~s3_line_start);
        end
    end

    clock_gate u_tag_a_gate (
        .clk         (clk_compensated),
        .enable      (enter & need_a),
        .test_enable (scan_en),
        .gated_clk   (tag_a_clk)
    );

    always @(posedge tag_a_clk) begin
        tag_a_slot <= s3_slot_a;
        tag_a_even <= even_tag;
        tag_a_odd <= odd_tag;
    end

    clock_gate u_tag_b_gate (
        .clk         (clk_compensated),
        .enable      (enter & need_b),
        .test_enable (scan_en),
        .gated_clk   (tag_b_clk)
    );

    always @(posedge tag_b_clk) begin
        tag_b_slot <= s3_slot_b;
        tag_b_even <= even_tag;
        tag_b_odd <= odd_tag;
    end

    // Both static entries share one slot tag, so the entry that a one-word
    // tile does not write is kept only while it belongs to the same line.
    clock_gate u_tag_s_gate (
        .clk         (clk),
        .enable      (enter & need_s),
        .test_enable (scan_en),
        .gated_clk   (tag_s_clk)
    );

    always @(posedge tag_s_clk) begin
        tag_s_slot <= s3_slot_s;
        if (write_s_even) begin
            tag_s_even <= static_even_tag;
        end
        if (write_s_odd) begin
            tag_s_odd <= static_odd_tag;
        end
    end

    // Request register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend <= 6'd0;
        end else if (flush) begin
            pend <= 6'd0;
        end else if (advance) begin
            pend <= s3_valid ? pend_next : 6'd0;
        end else begin
            pend <= pend & ~served;
        end
    end

    clock_gate u_c0_compensated_gate (
        .clk         (clk_compensated),
        .enable      (enter),
        .test_enable (scan_en),
        .gated_clk   (c0_compensated_clk)
    );

    always @(posedge c0_compensated_clk) begin
        {half_a, ram_a} <= slot_decode(s3_slot_a);
        {half_b, ram_b} <= slot_decode(s3_slot_b);
        c0_word0 <= word0;
        c0_word1 <= word1;
        c0_params[16:3] <= {start_offset, word0[0], s3_y_index, s3_c_mode, s3_weight, s3_half_y};
    end

    clock_gate u_c0_gate (
        .clk         (clk),
        .enable      (enter),
        .test_enable (scan_en),
        .gated_clk   (c0_clk)
    );

    always @(posedge c0_clk) begin
        {half_s, ram_s} <= slot_decode(s3_slot_s);
        c0_word_s0 <= s3_word_s;
        c0_word_s1 <= word_s1;
        c0_same[6] <= s3_slot_a == s3_slot_b;
        c0_same[5] <= (s3_slot_a == s3_slot_s) & (word0 == s3_word_s);
        c0_same[4] <= (s3_slot_a == s3_slot_s) & (word0 == word_s1);
        c0_same[3] <= (s3_slot_a == s3_slot_s) & (word1 == s3_word_s);
        c0_same[2] <= (s3_slot_b == s3_slot_s) & (word0 == s3_word_s);
        c0_same[1] <= (s3_slot_b == s3_slot_s) & (word0 == word_s1);
        c0_same[0] <= (s3_slot_b == s3_slot_s) & (word1 == s3_word_s);
        c0_params[2:0] <= {s3_offset_s, s3_word_s[0]};
    end

    // Requests to the bank arbiter
    assign request = pend & {6{frame_enable}};
    assign request_ram = {ram_s, ram_b, ram_a};
    assign request_address = {half_s, c0_word_s1, half_s, c0_word_s0, half_b, c0_word1, half_b, c0_word0, half_a, c0_word1, half_a, c0_word0};
    assign same_word = c0_same;
    assign hold = |(request & ~served);

    // Cache entries that the crossbar fills, by served request and word parity
    assign fill[0] = c0_word0[0] ? served[1] : served[0];
    assign fill[1] = c0_word0[0] ? served[0] : served[1];
    assign fill[2] = c0_word0[0] ? served[3] : served[2];
    assign fill[3] = c0_word0[0] ? served[2] : served[3];
    assign fill[4] = c0_word_s0[0] ? served[5] : served[4];
    assign fill[5] = c0_word_s0[0] ? served[4] : served[5];
    assign extract_params = c0_params;

endmodule
