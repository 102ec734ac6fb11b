// Receiver of one source stream, packing its pixels into input FIFO words.
// From each accepted frame marker we count pixels by W and lines by H, pack
// three pixels a word and mark the last word of each line. Frame-start and
// settings words and the push itself stay on the ungated branch. The packer
// runs on the stream's gated clock and takes pixels only while the mode in
// force uses the stream.
module stream_rx (
    input  wire        clk,
    input  wire        clk_stream,
    input  wire        rst_n,

    input  wire        pixel_valid,
    input  wire        pixel_marker,
    input  wire [9:0]  pixel_y,
    input  wire [9:0]  pixel_c,

    input  wire        frame_accept,
    input  wire        settings_push,
    input  wire        stream_used,
    input  wire [20:0] settings,
    input  wire [10:0] last_pixel,
    input  wire [9:0]  last_line,

    input  wire        fifo_full,
    output wire        fifo_push,
    output wire [65:0] fifo_data,
    output wire        overflow
);

    reg         control_push;
    reg         control_settings;
    reg         word_push;

    reg         receiving;
    reg  [10:0] pixel_index;
    reg  [1:0]  lane;
    reg  [9:0]  line_index;
    reg  [19:0] lane_0;
    reg  [19:0] lane_1;
    reg  [59:0] word;
    reg         word_last;

    wire        marker;
    wire        take_pixel;
    wire [10:0] pixel_now;
    wire [1:0]  lane_now;
    wire [9:0]  line_now;
    wire        line_end;
    wire        word_end;
    wire        frame_end;
    wire [19:0] pixel;
    wire [19:0] word_lane_0;
    wire [19:0] word_lane_1;
    wire [19:0] word_lane_2;

    // Position of this pixel, where an accepted marker is pixel 0 of line 0
    assign marker     = pixel_valid & pixel_marker;
    assign take_pixel = frame_accept | (pixel_valid & ~pixel_marker & receiving & stream_used);
    assign pixel_now  = frame_accept ? 11'd0 : pixel_index;
    assign lane_now   = frame_accept ? 2'd0 : lane;
    assign line_now   = frame_accept ? 10'd0 : line_index;
    assign line_end   = (pixel_now == last_pixel);
    assign word_end   = (lane_now == 2'd2) | line_end;
    assign frame_end  = line_end & (line_now == last_line);

    // Word assembly, lanes past the end of a line left zero
    assign pixel       = {pixel_y, pixel_c};
    assign word_lane_0 = (lane_now == 2'd0) ? pixel : lane_0;
    assign word_lane_1 = (lane_now == 2'd1) ? pixel : ((lane_now == 2'd2) ? lane_1 : 20'd0);
    assign word_lane_2 = (lane_now == 2'd2) ? pixel : 20'd0;

    always @(posedge clk_stream or negedge rst_n) begin
        if (!rst_n) begin
            receiving   <= 1'b0;
            pixel_index <= 11'd0;
            lane        <= 2'd0;
            line_index  <= 10'd0;
            lane_0      <= 20'd0;
            lane_1      <= 20'd0;
            word        <= 60'd0;
            word_last   <= 1'b0;
        end else begin
            if (frame_accept) begin
                receiving <= 1'b1;
            end else if (marker | ~stream_used | (take_pixel & frame_end)) begin
                receiving <= 1'b0;
            end
            if (take_pixel) begin
                pixel_index <= line_end ? 11'd0 : pixel_now + 11'd1;
                lane        <= word_end ? 2'd0 : lane_now + 2'd1;
            end
            if (frame_accept) begin
                line_index <= 10'd0;
            end else if (take_pixel & line_end) begin
                line_index <= line_index + 10'd1;
            end
            if (take_pixel & (lane_now == 2'd0)) begin
                lane_0 <= pixel;
            end
            if (take_pixel & (lane_now == 2'd1)) begin
                lane_1 <= pixel;
            end
            if (take_pixel & word_end) begin
                word      <= {word_lane_2, word_lane_1, word_lane_0};
                word_last <= line_end;
            end
        end
    end

    // FIFO push, ungated. A control word wins over a pixel word in the same
    // cycle, which only happens when the source breaks its timing rules.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_push     <= 1'b0;
            control_settings <= 1'b0;
            word_push        <= 1'b0;
        end else begin
            control_push     <= frame_accept | settings_push;
            control_settings <= settings_push;
            word_push        <= take_pixel & word_end;
        end
    end

    assign fifo_push = control_push | word_push;
    assign fifo_data = control_push ? {1'b1, control_settings, 43'd0, settings} : {1'b0, word_last, 4'd0, word};
    assign overflow  = fifo_push & fifo_full;

endmodule
