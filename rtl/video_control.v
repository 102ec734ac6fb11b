// Frame-timed settings and frame starts of the video domain.
// We keep the last settings written over SPI as pending and take them at the
// leading frame start, the first marker of a stream that the pending mode uses
// (the mode in force when idle is pending), or for idle once no frame output
// is in progress. Outside idle, another stream's marker up to 64 cycles after a
// leading one is its partner and takes no settings. Each accepted marker pushes
// a frame-start word with the settings in force, and the core switches on it.
module video_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        settings_load,
    input  wire [1:0]  written_mode,
    input  wire [6:0]  written_phase,
    input  wire [7:0]  written_width,
    input  wire [3:0]  written_height,
    input  wire [15:0] written_delay,
    input  wire [15:0] written_period,

    input  wire        prev_marker,
    input  wire        next_marker,
    input  wire        vector_marker,
    input  wire        fifo_ready,
    input  wire        output_busy,

    output wire        prev_accept,
    output wire        next_accept,
    output wire        vector_accept,
    output wire        prev_settings_push,
    output wire        next_settings_push,
    output wire        prev_used,
    output wire        next_used,
    output wire        vector_used,
    output reg         output_start,

    output reg  [1:0]  mode,
    output reg  [6:0]  phase,
    output reg  [7:0]  width,
    output reg  [3:0]  height,
    output reg  [15:0] delay,
    output reg  [15:0] period,
    output wire [10:0] last_pixel,
    output wire [9:0]  last_line,

    output wire        gate_prev,
    output wire        gate_next,
    output wire        gate_vector,
    output wire        gate_output,

    input  wire        prev_overflow,
    input  wire        next_overflow,
    input  wire        vector_overflow,
    input  wire        underflow,
    input  wire        flags_clear,
    output reg  [2:0]  flags,
    output reg  [15:0] frame_count
);

    localparam [1:0] MODE_IDLE      = 2'd0;
    localparam [1:0] MODE_CONVERT   = 2'd1;
    localparam [1:0] MODE_PASS_PREV = 2'd2;
    localparam [1:0] MODE_PASS_NEXT = 2'd3;

    localparam [6:0] PARTNER_WINDOW = 7'd64;
    localparam [1:0] GATE_SETTLE    = 2'd3;

    reg        pending;
    reg  [1:0] settled_mode;
    reg  [1:0] prev_gate_cycles;
    reg  [1:0] next_gate_cycles;
    reg  [1:0] vector_gate_cycles;
    reg  [6:0] window_count;
    reg  [6:0] prev_recent;
    reg  [6:0] next_recent;
    reg        prev_seen;
    reg        next_seen;
    reg        frame_fifo_ready;

    wire       written_idle;
    wire       written_uses_prev;
    wire       written_uses_next;
    wire       written_convert;
    wire       prev_settled;
    wire       next_settled;
    wire       vector_settled;
    wire       written_settled;
    wire [1:0] due_mode;
    wire       due_idle;
    wire       due_uses_prev;
    wire       due_uses_next;
    wire       settled_uses_prev;
    wire       settled_uses_next;
    wire       prev_may_take;
    wire       next_may_take;
    wire [1:0] prev_lead_mode;
    wire [1:0] next_lead_mode;
    wire       prev_lead_uses;
    wire       next_lead_uses;
    wire       window_open;
    wire       prev_partner;
    wire       next_partner;
    wire       prev_leads;
    wire       next_leads;
    wire       lead;
    wire       take;
    wire [1:0] frame_mode;
    wire       frame_uses_prev;
    wire       frame_uses_next;
    wire       frame_active;
    wire       push_allowed;
    wire       idle_taken;
    wire       settings_to_prev;
    wire [7:0] width_limited;
    wire [3:0] height_limited;
    wire [5:0] height_thirds;
    wire [2:0] flag_events;
    wire       settings_clk;

    // Pending settings are due once every root gate that the written mode needs
    // has been requested for three cycles. The data pins are captured on the
    // stream's gated clock, whose enable is registered in clock_control, and the
    // marker is seen one cycle after the edge that captured its pixel, so a
    // shorter wait would lose that edge.
    assign written_idle      = (written_mode == MODE_IDLE);
    assign written_uses_prev = (written_mode == MODE_CONVERT) | (written_mode == MODE_PASS_PREV);
    assign written_uses_next = (written_mode == MODE_CONVERT) | (written_mode == MODE_PASS_NEXT);
    assign written_convert   = (written_mode == MODE_CONVERT);
    assign prev_settled      = (prev_gate_cycles == GATE_SETTLE);
    assign next_settled      = (next_gate_cycles == GATE_SETTLE);
    assign vector_settled    = (vector_gate_cycles == GATE_SETTLE);
    assign written_settled   = (prev_settled | ~written_uses_prev) & (next_settled | ~written_uses_next)
                             & (vector_settled | ~written_convert);

    // While a newly written mode waits for its gates, a frame start takes the
    // mode that was written before it, and its gates stay open. Only a CTRL
    // write can open a path, so the other settings are those written before.
    assign due_mode          = written_settled ? written_mode : settled_mode;
    assign due_idle          = (due_mode == MODE_IDLE);
    assign due_uses_prev     = (due_mode == MODE_CONVERT) | (due_mode == MODE_PASS_PREV);
    assign due_uses_next     = (due_mode == MODE_CONVERT) | (due_mode == MODE_PASS_NEXT);
    assign settled_uses_prev = (settled_mode == MODE_CONVERT) | (settled_mode == MODE_PASS_PREV);
    assign settled_uses_next = (settled_mode == MODE_CONVERT) | (settled_mode == MODE_PASS_NEXT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending      <= 1'b0;
            settled_mode <= MODE_IDLE;
        end else begin
            if (take & written_settled) begin
                pending <= 1'b0;
            end else if (settings_load) begin
                pending <= 1'b1;
            end
            if (written_settled) begin
                settled_mode <= written_mode;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_gate_cycles   <= 2'd0;
            next_gate_cycles   <= 2'd0;
            vector_gate_cycles <= 2'd0;
        end else begin
            if (!gate_prev) begin
                prev_gate_cycles <= 2'd0;
            end else if (!prev_settled) begin
                prev_gate_cycles <= prev_gate_cycles + 2'd1;
            end
            if (!gate_next) begin
                next_gate_cycles <= 2'd0;
            end else if (!next_settled) begin
                next_gate_cycles <= next_gate_cycles + 2'd1;
            end
            if (!gate_vector) begin
                vector_gate_cycles <= 2'd0;
            end else if (!vector_settled) begin
                vector_gate_cycles <= vector_gate_cycles + 2'd1;
            end
        end
    end

    // Leading frame start and its partner. A marker may not take the pending
    // settings when the other stream of the new mode has started its frame in
    // the last 64 cycles, because that stream's frame-start word is gone. The
    // frame then runs in the mode in force, and the next one takes them.
    assign prev_may_take  = pending & ~(due_uses_next & (next_recent != 7'd0));
    assign next_may_take  = pending & ~(due_uses_prev & (prev_recent != 7'd0));
    assign prev_lead_mode = (prev_may_take & ~due_idle) ? due_mode : mode;
    assign next_lead_mode = (next_may_take & ~due_idle) ? due_mode : mode;
    assign prev_lead_uses = (prev_lead_mode == MODE_CONVERT) | (prev_lead_mode == MODE_PASS_PREV);
    assign next_lead_uses = (next_lead_mode == MODE_CONVERT) | (next_lead_mode == MODE_PASS_NEXT);

    assign window_open  = (window_count != 7'd0);
    assign prev_partner = prev_marker & window_open & ~prev_seen;
    assign next_partner = next_marker & window_open & ~next_seen;
    assign prev_leads   = prev_marker & ~prev_partner & prev_lead_uses;
    assign next_leads   = next_marker & ~next_partner & next_lead_uses & ~prev_leads;
    assign lead         = prev_leads | next_leads;

    // Taking the settings
    assign take            = (prev_leads & prev_may_take) | (next_leads & next_may_take) | (pending & due_idle & ~output_busy);
    assign frame_mode      = take ? due_mode : mode;
    assign frame_uses_prev = (frame_mode == MODE_CONVERT) | (frame_mode == MODE_PASS_PREV);
    assign frame_uses_next = (frame_mode == MODE_CONVERT) | (frame_mode == MODE_PASS_NEXT);
    assign frame_active    = (frame_mode != MODE_IDLE);

    // Frame-start words
    assign push_allowed  = fifo_ready & (lead | frame_fifo_ready);
    assign prev_accept   = prev_marker & (lead | prev_partner) & frame_uses_prev & push_allowed;
    assign next_accept   = next_marker & (lead | next_partner) & frame_uses_next & push_allowed;
    assign vector_accept = vector_marker & (mode == MODE_CONVERT) & frame_fifo_ready & fifo_ready;

    // When idle is taken, one settings word goes to a stream of the old mode:
    // the leading one at a marker, else prev unless only next was in use.
    assign idle_taken         = take & due_idle & (mode != MODE_IDLE);
    assign settings_to_prev   = lead ? prev_leads : (mode != MODE_PASS_NEXT);
    assign prev_settings_push = idle_taken & settings_to_prev & fifo_ready;
    assign next_settings_push = idle_taken & ~settings_to_prev & fifo_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_recent <= 7'd0;
            next_recent <= 7'd0;
        end else begin
            if (prev_marker) begin
                prev_recent <= PARTNER_WINDOW;
            end else if (prev_recent != 7'd0) begin
                prev_recent <= prev_recent - 7'd1;
            end
            if (next_marker) begin
                next_recent <= PARTNER_WINDOW;
            end else if (next_recent != 7'd0) begin
                next_recent <= next_recent - 7'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_count     <= 7'd0;
            prev_seen        <= 1'b0;
            next_seen        <= 1'b0;
            frame_fifo_ready <= 1'b0;
            output_start     <= 1'b0;
            frame_count      <= 16'd0;
        end else begin
            output_start <= lead & frame_active;
            if (lead & frame_active) begin
                window_count     <= PARTNER_WINDOW;
                prev_seen        <= prev_marker;
                next_seen        <= next_marker;
                frame_fifo_ready <= fifo_ready;
                frame_count      <= frame_count + 16'd1;
            end else begin
                if (window_open) begin
                    window_count <= window_count - 7'd1;
                end
                if (prev_partner) begin
                    prev_seen <= 1'b1;
                end
                if (next_partner) begin
                    next_seen <= 1'b1;
                end
                if (!fifo_ready) begin
                    frame_fifo_ready <= 1'b0;
                end
            end
        end
    end

    // Settings in force
    assign width_limited  = (written_width == 8'd0) ? 8'd1 : ((written_width > 8'd160) ? 8'd160 : written_width);
    assign height_limited = (written_height == 4'd0) ? 4'd1 : written_height;

    // The gate is open during reset too, so that these registers are clocked
    // while their reset is asserted.
    clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (take | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            mode   <= MODE_IDLE;
            phase  <= 7'd32;
            width  <= 8'd160;
            height <= 4'd15;
            delay  <= 16'd8700;
            period <= 16'd1333;
        end else begin
            mode   <= due_mode;
            phase  <= written_phase;
            width  <= width_limited;
            height <= height_limited;
            delay  <= written_delay;
            period <= written_period;
        end
    end

    // W is 8 * width and H is 48 * height, so their last indices need no multiplier
    assign height_thirds = {height, 1'b0} + {2'd0, height};
    assign last_pixel    = {width - 8'd1, 3'b111};
    assign last_line     = {height_thirds - 6'd1, 4'b1111};

    // Streams in use and root gate requests
    assign prev_used   = (mode == MODE_CONVERT) | (mode == MODE_PASS_PREV);
    assign next_used   = (mode == MODE_CONVERT) | (mode == MODE_PASS_NEXT);
    assign vector_used = (mode == MODE_CONVERT);

    assign gate_prev   = prev_used | (pending & (written_uses_prev | settled_uses_prev));
    assign gate_next   = next_used | (pending & (written_uses_next | settled_uses_next));
    assign gate_vector = vector_used | (pending & (written_convert | (settled_mode == MODE_CONVERT)));
    assign gate_output = (mode != MODE_IDLE) | (pending & (~written_idle | (settled_mode != MODE_IDLE)));

    // Sticky flags: [0] vector overflow, [1] underflow, [2] input FIFO overflow
    assign flag_events = {prev_overflow | next_overflow, underflow, vector_overflow};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flags <= 3'd0;
        end else if (flags_clear) begin
            flags <= flag_events;
        end else begin
            flags <= flags | flag_events;
        end
    end

endmodule
