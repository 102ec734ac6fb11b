// Line writer of one frame: stream FIFO words into the line RAMs.
// Pixel words are written at word address 0 upwards into the RAM and half that
// the line number selects (line mod 6, and line div 6 mod 2). A line whose slot
// still holds a line in use is dropped whole and counted as written, so the
// sequencer goes on. Control words are popped at once, in any mode.
module line_writer #(
    parameter NEXT_FRAME = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [1:0]  fifo_kind,
    input  wire [59:0] fifo_payload,
    input  wire        fifo_empty,
    input  wire [3:0]  fifo_level,
    output wire        fifo_pop,
    output wire        control_pop,
    input  wire        control_enable,

    input  wire [1:0]  mode,
    input  wire [9:0]  lines_fetched,
    output wire [9:0]  lines_written,
    output wire        overrun,
    output wire        frame_short,

    output wire        write_request,
    output wire        write_priority,
    output reg  [5:0]  write_ram,
    output reg  [9:0]  write_address,
    output reg  [59:0] write_data,
    input  wire        write_grant
);

    localparam [1:0] MODE_CONVERT = 2'd1;
    localparam [1:0] MODE_PASS = NEXT_FRAME ? 2'd3 : 2'd2;

    wire       count_clk;
    wire       store_clk;
    wire       in_use;
    wire       word_in_use;
    wire       frame_word;
    wire       realign;
    wire       pixel_word;
    wire       pixel_pop;
    wire       line_end;
    wire       first_word;
    wire       slot_busy;
    wire       drop;
    wire       store;
    wire [9:0] height;
    reg  [3:0] frame_height48;
    reg  [9:0] line;
    reg  [8:0] word;
    reg  [5:0] slot_ram;
    reg        slot_half;
    reg        dropping;
    reg        pending;
    reg        pending_last;
    reg        frame_open;

    // Word decode
    assign in_use = (mode == MODE_CONVERT) | (mode == MODE_PASS);
    assign word_in_use = (fifo_payload[1:0] == MODE_CONVERT) | (fifo_payload[1:0] == MODE_PASS);
    assign control_pop = control_enable & ~fifo_empty & fifo_kind[1];
    assign frame_word = control_pop & ~fifo_kind[0];
    assign realign = frame_word & word_in_use;
    assign pixel_word = ~fifo_empty & ~fifo_kind[1];
    assign pixel_pop = pixel_word & in_use & (~pending | write_grant);
    assign line_end = pixel_pop & fifo_kind[0];
    assign fifo_pop = control_pop | pixel_pop;

    // Frame short, checked against the frame that ends
    // Only a frame that this writer itself opened can end short: the first
    // frame after idle finds the mode already switched by the other stream.
    // The height is the one from this writer's own frame-start word, because
    // the other stream's word or an idle settings word may already have
    // loaded the next frame's height into the core.
    assign height = {1'b0, frame_height48, 5'd0} + {2'b00, frame_height48, 4'd0};
    assign frame_short = frame_word & frame_open & (line < height);

    // Slot check at the first word of a line
    // Line L reuses the slot of line L-12, which output line L-8 is the last to
    // read. Lines 0 to 11 take slots of the previous frame, which the frame
    // spacing rule has freed by this frame's start.
    assign first_word = (word == 9'd0);
    assign slot_busy = (line >= 10'd12) & (line > lines_fetched + 10'd7);
    assign drop = first_word ? slot_busy : dropping;
    assign store = pixel_pop & ~drop;
    assign overrun = pixel_pop & first_word & slot_busy;

    // A line counts as written once its last word is in the RAM
    assign lines_written = line - {9'd0, pending & pending_last};

    // Line and word position
    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (pixel_pop | realign),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_height48 <= 4'd15;
            line <= 10'd0;
            word <= 9'd0;
            slot_ram <= 6'b000001;
            slot_half <= 1'b0;
            dropping <= 1'b0;
        end else if (realign) begin
            frame_height48 <= fifo_payload[20:17];
            line <= 10'd0;
            word <= 9'd0;
            slot_ram <= 6'b000001;
            slot_half <= 1'b0;
            dropping <= 1'b0;
        end else begin
            dropping <= drop;
            if (line_end) begin
                line <= line + 10'd1;
                word <= 9'd0;
                slot_ram <= {slot_ram[4:0], slot_ram[5]};
                slot_half <= slot_half ^ slot_ram[5];
            end else begin
                word <= word + 9'd1;
            end
        end
    end

    // Word waiting for its RAM
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else begin
            pending <= store | (pending & ~write_grant);
        end
    end

    // Frame opened by this writer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open <= 1'b0;
        end else if (control_pop) begin
            frame_open <= realign;
        end
    end

    clock_gate u_store_gate (
        .clk         (clk),
        .enable      (store),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
    );

    always @(posedge store_clk) begin
        write_ram <= slot_ram;
        write_address <= {slot_half, word};
        write_data <= fifo_payload;
        pending_last <= fifo_kind[0];
    end

    // Writes go first once the FIFO is half full
    assign write_request = pending & in_use;
    assign write_priority = fifo_level >= 4'd4;

endmodule
