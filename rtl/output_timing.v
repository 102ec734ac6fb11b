// Output timing generator of the video domain.
// From each leading frame start we count down to the start of every output
// line, D + y*P cycles after it, and drive W pixels a line, one pair from the
// output FIFO every two cycles. A pair that is not there at its time goes out
// as black and is owed, and owed pairs are dropped as they arrive. The line
// and frame start tags in each pair word realign the FIFO at every line and
// frame start, so a late core never shifts the picture for long.
module output_timing (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        frame_start,
    input  wire [10:0] last_pixel,
    input  wire [9:0]  last_line,
    input  wire [15:0] delay,
    input  wire [15:0] period,

    input  wire [41:0] pair,
    input  wire        pair_empty,
    output wire        pair_pop,

    output reg  [9:0]  out_y,
    output reg  [9:0]  out_c,
    output reg         out_valid,
    output reg         out_frame_start,
    output wire        busy,
    output wire        underflow
);

    localparam [9:0]  BLACK_Y = 10'd64;
    localparam [9:0]  BLACK_C = 10'd512;

    // The leading frame start loads the line timer three cycles after the edge
    // that captured it at the pins, and a pixel is on the pins two cycles after
    // the timer reaches zero, so the first countdown is five cycles short.
    localparam [15:0] PIPELINE_CYCLES = 16'd5;

    reg         lines_pending;
    reg  [15:0] line_timer;
    reg  [9:0]  line_number;
    reg         on_last_line;
    reg         in_line;
    reg  [10:0] pixel_count;
    reg  [19:0] pair_high;
    reg         expect_line;
    reg         expect_frame;
    reg  [10:0] debt;

    wire        line_start;
    wire        slot;
    wire        odd_pixel;
    wire [10:0] slot_index;
    wire        slot_last_pair;
    wire        slot_last_line;
    wire        frame_done;
    wire        head_frame;
    wire        head_line;
    wire        debt_due;
    wire        head_stale;
    wire        head_early;
    wire        head_current;
    wire        discard;
    wire        use_pair;
    wire        owe;
    wire        repay;

    // Line and pixel timing
    assign line_start     = lines_pending & (line_timer == 16'd0);
    assign slot           = line_start | (in_line & ~pixel_count[0]);
    assign odd_pixel      = ~line_start & in_line & pixel_count[0];
    assign slot_index     = line_start ? 11'd0 : pixel_count;
    assign slot_last_pair = (slot_index[10:1] == last_pixel[10:1]);
    assign slot_last_line = line_start ? (line_number == last_line) : on_last_line;
    assign frame_done     = slot & slot_last_pair & slot_last_line;

    // Busy from the cycle of the frame start itself, because idle taken before
    // lines_pending rises would stop this clock with the countdown loaded.
    assign busy           = frame_start | lines_pending | in_line;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lines_pending <= 1'b0;
            line_timer    <= 16'd0;
            line_number   <= 10'd0;
            on_last_line  <= 1'b0;
            in_line       <= 1'b0;
            pixel_count   <= 11'd0;
        end else begin
            if (frame_start) begin
                lines_pending <= 1'b1;
                line_timer    <= delay - PIPELINE_CYCLES;
                line_number   <= 10'd0;
            end else if (line_start) begin
                lines_pending <= (line_number != last_line);
                line_timer    <= period - 16'd1;
                line_number   <= line_number + 10'd1;
                on_last_line  <= (line_number == last_line);
            end else if (lines_pending) begin
                line_timer <= line_timer - 16'd1;
            end
            if (frame_start) begin
                in_line <= 1'b0;
            end else if (line_start) begin
                in_line <= 1'b1;
            end else if (odd_pixel & (pixel_count == last_pixel)) begin
                in_line <= 1'b0;
            end
            if (slot | odd_pixel) begin
                pixel_count <= slot_index + 11'd1;
            end
        end
    end

    // Head of the output FIFO: owed pairs first, then the tags
    assign head_frame   = pair[40];
    assign head_line    = pair[41];
    assign debt_due     = (debt != 11'd0);
    assign head_stale   = debt_due | (expect_frame ^ head_frame) | (expect_line & ~head_line);
    assign head_early   = ~expect_line & head_line;
    assign head_current = ~pair_empty & ~head_stale & ~head_early;
    assign discard      = ~pair_empty & head_stale;
    assign use_pair     = slot & head_current;
    assign pair_pop     = discard | use_pair;

    // A slot owes its pair unless the next line has already begun at the head
    assign owe       = slot & ~head_current & ~(~pair_empty & ~head_stale & head_early);
    assign repay     = discard & debt_due;
    assign underflow = slot & ~use_pair;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expect_line  <= 1'b1;
            expect_frame <= 1'b1;
            debt         <= 11'd0;
        end else begin
            if (frame_start) begin
                expect_line  <= 1'b1;
                expect_frame <= 1'b1;
            end else if (slot) begin
                expect_line  <= slot_last_pair;
                expect_frame <= frame_done;
            end
            if (frame_start | frame_done) begin
                debt <= 11'd0;
            end else if (owe & ~repay & (debt != 11'h7FF)) begin
                debt <= debt + 11'd1;
            end else if (repay & ~owe) begin
                debt <= debt - 11'd1;
            end
        end
    end

    // Pixel registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_y           <= 10'd0;
            out_c           <= 10'd0;
            out_valid       <= 1'b0;
            out_frame_start <= 1'b0;
            pair_high       <= 20'd0;
        end else if (slot) begin
            out_y           <= use_pair ? pair[19:10] : BLACK_Y;
            out_c           <= use_pair ? pair[9:0] : BLACK_C;
            out_valid       <= 1'b1;
            out_frame_start <= line_start & (line_number == 10'd0);
            pair_high       <= use_pair ? pair[39:20] : {BLACK_Y, BLACK_C};
        end else if (odd_pixel) begin
            out_y           <= pair_high[19:10];
            out_c           <= pair_high[9:0];
            out_valid       <= 1'b1;
            out_frame_start <= 1'b0;
        end else begin
            out_y           <= 10'd0;
            out_c           <= 10'd0;
            out_valid       <= 1'b0;
            out_frame_start <= 1'b0;
        end
    end

endmodule
