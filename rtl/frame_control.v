// Settings in force in the core, frame start, vector frame pairing and sticky flags.
// Every frame-start or settings word loads the settings as it is popped, so the
// mode changes with the word that carries it. The first frame-start word of a
// frame opens a pairing window, and the sequencer's frame starts once every stream
// of the new mode has delivered its word inside it. A window that closes short of
// that drops its frame, and only the first vector frame start inside a window
// restarts the vector unit. We run on the ungated branch because words can arrive
// for a path whose clock is about to stop, and a clear must reach the flags while
// every path is stopped.
module frame_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        prev_control_pop,
    input  wire        prev_settings_only,
    input  wire [20:0] prev_settings,
    input  wire        next_control_pop,
    input  wire        next_settings_only,
    input  wire [20:0] next_settings,
    input  wire        vector_frame_start,

    output reg  [1:0]  mode,
    output reg  [6:0]  phase,
    output reg  [7:0]  width8,
    output reg  [3:0]  height48,
    output wire        use_prev,
    output wire        use_next,
    output wire        convert,
    output wire        frame_start,
    output reg         running,
    output wire        vector_restart,
    output reg         vector_lead,
    output reg         vector_lag,

    input  wire        overrun_prev,
    input  wire        overrun_next,
    input  wire        vector_late,
    input  wire        frame_short_prev,
    input  wire        frame_short_next,
    input  wire        flags_clear,
    output reg  [3:0]  flags
);

    localparam [1:0] MODE_IDLE    = 2'd0;
    localparam [1:0] MODE_CONVERT = 2'd1;
    localparam [1:0] MODE_PREV    = 2'd2;
    localparam [1:0] MODE_NEXT    = 2'd3;

    // The start words of one frame leave the video domain within 64 video cycles,
    // 133 core cycles at 104 MHz. The window adds margin for the crossing and still
    // closes well before the earliest next frame, about 170 video cycles on after
    // a video reset that is cleared at once.
    localparam [7:0] PAIRING_WINDOW = 8'd160;

    wire        settings_clk;
    wire        flags_clk;
    wire        load;
    wire [20:0] word;
    wire        prev_start;
    wire        next_start;
    wire        idle_load;
    wire [3:0]  flag_set;
    wire        window_open;
    wire        window_end;
    wire        opening;
    wire        window_inside;
    wire        window_start;
    reg  [7:0]  window_count;
    reg         seen_prev;
    reg         seen_next;
    reg         seen_vector;

    // Words are taken from the FIFOs only once the core is out of reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else begin
            running <= 1'b1;
        end
    end

    // Settings word decode
    assign load = prev_control_pop | next_control_pop;
    assign word = prev_control_pop ? prev_settings : next_settings;
    assign idle_load = load & (word[1:0] == MODE_IDLE);
    assign prev_start = prev_control_pop & ~prev_settings_only & ((prev_settings[1:0] == MODE_CONVERT) | (prev_settings[1:0] == MODE_PREV));
    assign next_start = next_control_pop & ~next_settings_only & ((next_settings[1:0] == MODE_CONVERT) | (next_settings[1:0] == MODE_NEXT));

    clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= MODE_IDLE;
            phase <= 7'd32;
            width8 <= 8'd160;
            height48 <= 4'd15;
        end else begin
            mode <= word[1:0];
            phase <= word[8:2];
            width8 <= word[16:9];
            height48 <= word[20:17];
        end
    end

    // Pairing window, restarted by a stream start word once it has run out
    assign window_open = window_count != 8'd0;
    assign window_end = window_count == 8'd1;
    assign window_inside = window_open & ~window_end;
    assign window_start = (prev_start | next_start) & ~window_inside;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_count <= 8'd0;
        end else if (window_start) begin
            window_count <= PAIRING_WINDOW;
        end else if (window_open) begin
            window_count <= window_count - 8'd1;
        end
    end

    // Frame start once every stream of the mode has started in the window
    assign convert = mode == MODE_CONVERT;
    assign use_prev = convert | (mode == MODE_PREV);
    assign use_next = convert | (mode == MODE_NEXT);
    assign opening = seen_prev | seen_next;
    assign frame_start = opening & (seen_prev | ~use_prev) & (seen_next | ~use_next);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_prev <= 1'b0;
            seen_next <= 1'b0;
        end else begin
            seen_prev <= prev_start | (seen_prev & ~frame_start & ~idle_load & ~window_end);
            seen_next <= next_start | (seen_next & ~frame_start & ~idle_load & ~window_end);
        end
    end

    // Vector frame pairing
    // Only the first vector start in a window restarts the vector unit, and it
    // may come in the same cycle as the stream word that opens the window. Any
    // other one belongs to no frame, and the vector unit discards the vectors
    // behind it but keeps the rows it has stored.
    assign vector_restart = vector_frame_start & (window_start | (window_inside & ~seen_vector));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_vector <= 1'b0;
        end else begin
            seen_vector <= vector_restart | (seen_vector & window_inside);
        end
    end

    // Lead means the vector unit is already in the frame that is opening, lag
    // means the sequencer has started a frame whose vectors have not come, so the
    // vector unit drops what it receives. A restart after the frame start ends
    // the lag. When a window closes without its frame, vectors taken for it are
    // held off by lag until the next frame's own vector start.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vector_lead <= 1'b0;
            vector_lag <= 1'b0;
        end else if (!convert) begin
            vector_lead <= 1'b0;
            vector_lag <= 1'b0;
        end else if (frame_start) begin
            vector_lead <= 1'b0;
            vector_lag <= ~(vector_lead | vector_restart);
        end else if (vector_restart) begin
            vector_lead <= opening | window_start;
            vector_lag <= 1'b0;
        end else if (window_end & opening) begin
            vector_lead <= 1'b0;
            vector_lag <= vector_lead | vector_lag;
        end
    end

    // Sticky flags
    assign flag_set = {frame_short_prev | frame_short_next, vector_late, overrun_next, overrun_prev};

    clock_gate u_flags_gate (
        .clk         (clk),
        .enable      (flags_clear | (|flag_set)),
        .test_enable (scan_en),
        .gated_clk   (flags_clk)
    );

    always @(posedge flags_clk or negedge rst_n) begin
        if (!rst_n) begin
            flags <= 4'd0;
        end else begin
            flags <= (flags & ~{4{flags_clear}}) | flag_set;
        end
    end

endmodule
