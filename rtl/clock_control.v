// Clock and reset control of the three domains.
// In test mode every domain runs on clk_core and every reset comes from the
// rst_n pin, with the soft resets masked. The root clock gates sit here beside
// the tree roots, and we register their enables on the ungated branch so that
// the gates never see a glitch. A core gate opens as soon as the newly written
// mode needs it and closes once the mode in force in the core no longer does
// and its input FIFO has been emptied.
// Every root gate is also opened by its domain's reset, so that the registers
// behind it without a reset of their own are clocked while the domain is in
// reset. That reset term comes from a plain synchronizer of the reset source,
// so an enable only ever changes at an edge of its own clock.
module clock_control (
    input  wire       clk_core,
    input  wire       clk_vid_in,
    input  wire       clk_spi,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       scan_en,

    input  wire       soft_reset_core,
    input  wire       soft_reset_video,
    input  wire       settings_toggle,
    input  wire [1:0] written_mode,
    input  wire [1:0] core_mode,
    input  wire [3:0] prev_fifo_free,
    input  wire [3:0] next_fifo_free,
    input  wire       prev_fifo_pop,
    input  wire       next_fifo_pop,

    input  wire       video_gate_prev,
    input  wire       video_gate_next,
    input  wire       video_gate_vector,
    input  wire       video_gate_output,

    output wire       core_clk_free,
    output wire       core_clk_prev,
    output wire       core_clk_next,
    output wire       core_clk_vector,
    output wire       core_clk_mix,
    output wire       video_clk_free,
    output wire       video_clk_prev,
    output wire       video_clk_next,
    output wire       video_clk_vector,
    output wire       video_clk_output,
    output wire       spi_clk_root,

    output wire       core_rst_n,
    output wire       video_rst_n,
    output wire       spi_rst_n,
    output wire       fifo_core_rst_n,
    output wire       fifo_video_rst_n,
    output reg        fifo_video_ready
);

    localparam [1:0] MODE_IDLE      = 2'd0;
    localparam [1:0] MODE_CONVERT   = 2'd1;
    localparam [1:0] MODE_PASS_PREV = 2'd2;
    localparam [1:0] MODE_PASS_NEXT = 2'd3;

    localparam [3:0] INPUT_FIFO_DEPTH = 4'd8;

    wire       core_source_n;
    wire       video_source_n;
    wire       fifo_source_n;
    wire [1:0] core_written_mode;
    /* verilator lint_off UNUSEDSIGNAL */
    wire       core_settings_load;
    /* verilator lint_on UNUSEDSIGNAL */
    wire       core_gate_reset_n;
    wire       video_gate_reset_n;
    reg        video_prev_occupied;
    reg        video_next_occupied;
    wire       core_prev_occupied;
    wire       core_next_occupied;
    reg        core_enable_prev;
    reg        core_enable_next;
    reg        core_enable_vector;
    reg        core_enable_mix;
    reg        video_enable_prev;
    reg        video_enable_next;
    reg        video_enable_vector;
    reg        video_enable_output;

    // Roots
    assign core_clk_free = clk_core;

    clock_mux u_mux_video (
        .clk_0  (clk_vid_in),
        .clk_1  (clk_core),
        .select (test_mode),
        .clk    (video_clk_free)
    );

    clock_mux u_mux_spi (
        .clk_0  (clk_spi),
        .clk_1  (clk_core),
        .select (test_mode),
        .clk    (spi_clk_root)
    );

    // Reset sources. A crossing FIFO is reset with either of its domains.
    assign core_source_n  = rst_n & ~(soft_reset_core & ~test_mode);
    assign video_source_n = rst_n & ~(soft_reset_video & ~test_mode);
    assign fifo_source_n  = core_source_n & video_source_n;

    reset_sync u_reset_core (
        .clk         (core_clk_free),
        .rst_n_async (core_source_n),
        .test_mode   (test_mode),
        .rst_n_out   (core_rst_n)
    );

    reset_sync u_reset_video (
        .clk         (video_clk_free),
        .rst_n_async (video_source_n),
        .test_mode   (test_mode),
        .rst_n_out   (video_rst_n)
    );

    reset_sync u_reset_spi (
        .clk         (spi_clk_root),
        .rst_n_async (rst_n),
        .test_mode   (test_mode),
        .rst_n_out   (spi_rst_n)
    );

    reset_sync u_reset_fifo_core (
        .clk         (core_clk_free),
        .rst_n_async (fifo_source_n),
        .test_mode   (test_mode),
        .rst_n_out   (fifo_core_rst_n)
    );

    reset_sync u_reset_fifo_video (
        .clk         (video_clk_free),
        .rst_n_async (fifo_source_n),
        .test_mode   (test_mode),
        .rst_n_out   (fifo_video_rst_n)
    );

    // The video side may push into the crossing FIFOs from the cycle after
    // their reset ends.
    always @(posedge video_clk_free or negedge fifo_video_rst_n) begin
        if (!fifo_video_rst_n) begin
            fifo_video_ready <= 1'b0;
        end else begin
            fifo_video_ready <= 1'b1;
        end
    end

    // Reset terms of the gate enables
    // These two-flop synchronizers have their reset tied off, so that both
    // edges of a domain's reset reach its gate enables on its own clock. They
    // release on the same edge as the domain's reset synchronizer, or one
    // edge apart.
    sync_2ff u_core_gate_reset (
        .clk   (core_clk_free),
        .rst_n (1'b1),
        .d     (core_source_n),
        .q     (core_gate_reset_n)
    );

    sync_2ff u_video_gate_reset (
        .clk   (video_clk_free),
        .rst_n (1'b1),
        .d     (video_source_n),
        .q     (video_gate_reset_n)
    );

    // Input FIFO occupancy
    // A frame-start or settings word can be pushed for a path just before a
    // new mode closes the path's core gate, and the read side of the FIFO
    // cannot see it while that gate is closed. We keep the gate open while the
    // write side sees any word unread, since the read pointer that it compares
    // with moves only once the core has popped the word.
    always @(posedge video_clk_free or negedge fifo_video_rst_n) begin
        if (!fifo_video_rst_n) begin
            video_prev_occupied <= 1'b0;
            video_next_occupied <= 1'b0;
        end else begin
            video_prev_occupied <= (prev_fifo_free != INPUT_FIFO_DEPTH);
            video_next_occupied <= (next_fifo_free != INPUT_FIFO_DEPTH);
        end
    end

    sync_2ff #(
        .WIDTH (2)
    ) u_sync_occupied (
        .clk   (core_clk_free),
        .rst_n (fifo_core_rst_n),
        .d     ({video_next_occupied, video_prev_occupied}),
        .q     ({core_next_occupied, core_prev_occupied})
    );

    // Core gate enables
    settings_sync #(
        .WIDTH (2)
    ) u_core_mode (
        .clk      (core_clk_free),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .toggle   (settings_toggle),
        .held     (written_mode),
        .settings (core_written_mode),
        .load     (core_settings_load)
    );

    // A pop also holds its path and the mix path open for the next edge,
    // because the frame start that a popped word raises is sampled there,
    // before the new mode in the core can hold the gates itself.
    always @(posedge core_clk_free) begin
        if (!core_gate_reset_n) begin
            core_enable_prev   <= 1'b1;
            core_enable_next   <= 1'b1;
            core_enable_vector <= 1'b1;
            core_enable_mix    <= 1'b1;
        end else begin
            core_enable_prev   <= (core_written_mode == MODE_CONVERT) | (core_written_mode == MODE_PASS_PREV) | (core_mode == MODE_CONVERT) | (core_mode == MODE_PASS_PREV)
                                | core_prev_occupied | prev_fifo_pop;
            core_enable_next   <= (core_written_mode == MODE_CONVERT) | (core_written_mode == MODE_PASS_NEXT) | (core_mode == MODE_CONVERT) | (core_mode == MODE_PASS_NEXT)
                                | core_next_occupied | next_fifo_pop;
            core_enable_vector <= (core_written_mode == MODE_CONVERT) | (core_mode == MODE_CONVERT);
            core_enable_mix    <= (core_written_mode != MODE_IDLE) | (core_mode != MODE_IDLE) | prev_fifo_pop | next_fifo_pop;
        end
    end

    // Video gate enables
    always @(posedge video_clk_free) begin
        if (!video_gate_reset_n) begin
            video_enable_prev   <= 1'b1;
            video_enable_next   <= 1'b1;
            video_enable_vector <= 1'b1;
            video_enable_output <= 1'b1;
        end else begin
            video_enable_prev   <= video_gate_prev;
            video_enable_next   <= video_gate_next;
            video_enable_vector <= video_gate_vector;
            video_enable_output <= video_gate_output;
        end
    end

    // Root gates
    clock_gate u_gate_core_prev (
        .clk         (core_clk_free),
        .enable      (core_enable_prev),
        .test_enable (scan_en),
        .gated_clk   (core_clk_prev)
    );

    clock_gate u_gate_core_next (
        .clk         (core_clk_free),
        .enable      (core_enable_next),
        .test_enable (scan_en),
        .gated_clk   (core_clk_next)
    );

    clock_gate u_gate_core_vector (
        .clk         (core_clk_free),
        .enable      (core_enable_vector),
        .test_enable (scan_en),
        .gated_clk   (core_clk_vector)
    );

    clock_gate u_gate_core_mix (
        .clk         (core_clk_free),
        .enable      (core_enable_mix),
        .test_enable (scan_en),
        .gated_clk   (core_clk_mix)
    );

    clock_gate u_gate_video_prev (
        .clk         (video_clk_free),
        .enable      (video_enable_prev),
        .test_enable (scan_en),
        .gated_clk   (video_clk_prev)
    );

    clock_gate u_gate_video_next (
        .clk         (video_clk_free),
        .enable      (video_enable_next),
        .test_enable (scan_en),
        .gated_clk   (video_clk_next)
    );

    clock_gate u_gate_video_vector (
        .clk         (video_clk_free),
        .enable      (video_enable_vector),
        .test_enable (scan_en),
        .gated_clk   (video_clk_vector)
    );

    clock_gate u_gate_video_output (
        .clk         (video_clk_free),
        .enable      (video_enable_output),
        .test_enable (scan_en),
        .gated_clk   (video_clk_output)
    );

endmodule
