// Everything inside the pad ring: clocks and resets, the video ports and
// their crossings, the SPI register file and the core datapath.
module mci_core (
    input  wire       clk_core,
    input  wire       rst_n,
    input  wire       clk_spi,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    input  wire [9:0] vin_prev,
    input  wire       vin_prev_ctl,
    input  wire       clk_vid_in,
    input  wire [3:0] vin_vec,
    input  wire       vin_vec_ctl,
    input  wire [9:0] vin_next,
    input  wire       vin_next_ctl,
    output wire       clk_vid_out,
    output wire [9:0] vout_data,
    output wire       vout_ctl,
    input  wire       test_mode,
    input  wire       scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0] scan_out
);

    // Clocks and resets
    wire        core_clk_free;
    wire        core_clk_prev;
    wire        core_clk_next;
    wire        core_clk_vector;
    wire        core_clk_mix;
    wire        video_clk_free;
    wire        video_clk_prev;
    wire        video_clk_next;
    wire        video_clk_vector;
    wire        video_clk_output;
    wire        spi_clk_root;
    wire        core_rst_n;
    wire        video_rst_n;
    wire        spi_rst_n;
    wire        fifo_core_rst_n;
    wire        fifo_video_rst_n;
    wire        fifo_video_ready;

    // Register file
    wire [6:0]  read_address;
    wire [15:0] read_data;
    wire        write_strobe;
    wire [6:0]  write_address;
    wire [15:0] write_data;
    wire        status_request;
    wire        status_clear;
    wire [1:0]  written_mode;
    wire        soft_reset_core;
    wire        soft_reset_video;
    wire [6:0]  written_phase;
    wire [7:0]  written_width;
    wire [3:0]  written_height;
    wire [15:0] written_delay;
    wire [15:0] written_period;
    wire        settings_toggle;

    // Video settings and frame control
    wire [1:0]  video_written_mode;
    wire [6:0]  video_written_phase;
    wire [7:0]  video_written_width;
    wire [3:0]  video_written_height;
    wire [15:0] video_written_delay;
    wire [15:0] video_written_period;
    wire        video_settings_load;
    wire        prev_accept;
    wire        next_accept;
    wire        vector_accept;
    wire        prev_settings_push;
    wire        next_settings_push;
    wire        prev_used;
    wire        next_used;
    wire        vector_used;
    wire        output_start;
    wire [1:0]  video_mode;
    wire [6:0]  video_phase;
    wire [7:0]  video_width;
    wire [3:0]  video_height;
    wire [15:0] video_delay;
    wire [15:0] video_period;
    wire [10:0] last_pixel;
    wire [9:0]  last_line;
    wire        video_gate_prev;
    wire        video_gate_next;
    wire        video_gate_vector;
    wire        video_gate_output;
    wire [2:0]  video_flags;
    wire [15:0] frame_count;
    wire        video_flags_clear;

    // Video inputs
    wire [10:0] prev_rise;
    wire [10:0] prev_fall;
    wire [10:0] next_rise;
    wire [10:0] next_fall;
    wire [4:0]  vector_rise;
    wire [4:0]  vector_fall;
    wire        vector_marker;
    wire        prev_overflow;
    wire        next_overflow;
    wire        vector_overflow;

    // Crossing FIFOs
    // The core side of each FIFO runs on the root-gated clock of the path that
    // pops or pushes it, so that idle stops its pointers and synchronizers too.
    // A stale pointer after the gate opens only delays data, never loses it.
    wire        prev_push;
    wire [65:0] prev_push_data;
    wire        prev_full;
    wire [3:0]  prev_free;
    wire [65:0] prev_fifo_data;
    wire        prev_fifo_empty;
    wire        prev_fifo_pop;
    wire [3:0]  prev_fifo_level;
    wire        next_push;
    wire [65:0] next_push_data;
    wire        next_full;
    wire [3:0]  next_free;
    wire [65:0] next_fifo_data;
    wire        next_fifo_empty;
    wire        next_fifo_pop;
    wire [3:0]  next_fifo_level;
    wire        vector_push;
    wire [17:0] vector_push_data;
    wire        vector_full;
    wire [17:0] vec_fifo_data;
    wire        vec_fifo_empty;
    wire        vec_fifo_pop;
    wire [41:0] out_fifo_data;
    wire        out_fifo_push;
    wire [5:0]  out_fifo_free;
    wire [41:0] pair;
    wire        pair_empty;
    wire        pair_pop;

    // Output
    wire [9:0]  out_y;
    wire [9:0]  out_c;
    wire        out_valid;
    wire        out_frame_start;
    wire        output_busy;
    wire        underflow;

    // Core datapath status
    wire [1:0]  core_mode;
    wire [3:0]  core_flags;
    wire        core_flags_clear;
    wire [15:0] line_cycles_max;
    wire [7:0]  fetch_latency_max;
    wire [27:0] core_status;
    wire [18:0] video_status;

    // FIFO counts that no unit needs
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0]  vector_free;
    wire [5:0]  vector_level;
    wire        out_fifo_full;
    wire [5:0]  pair_level;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_out = 4'b0000;

    clock_control u_clock_control (
        .clk_core          (clk_core),
        .clk_vid_in        (clk_vid_in),
        .clk_spi           (clk_spi),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .soft_reset_core   (soft_reset_core),
        .soft_reset_video  (soft_reset_video),
        .settings_toggle   (settings_toggle),
        .written_mode      (written_mode),
        .core_mode         (core_mode),
        .prev_fifo_free    (prev_free),
        .next_fifo_free    (next_free),
        .prev_fifo_pop     (prev_fifo_pop),
        .next_fifo_pop     (next_fifo_pop),
        .video_gate_prev   (video_gate_prev),
        .video_gate_next   (video_gate_next),
        .video_gate_vector (video_gate_vector),
        .video_gate_output (video_gate_output),
        .core_clk_free     (core_clk_free),
        .core_clk_prev     (core_clk_prev),
        .core_clk_next     (core_clk_next),
        .core_clk_vector   (core_clk_vector),
        .core_clk_mix      (core_clk_mix),
        .video_clk_free    (video_clk_free),
        .video_clk_prev    (video_clk_prev),
        .video_clk_next    (video_clk_next),
        .video_clk_vector  (video_clk_vector),
        .video_clk_output  (video_clk_output),
        .spi_clk_root      (spi_clk_root),
        .core_rst_n        (core_rst_n),
        .video_rst_n       (video_rst_n),
        .spi_rst_n         (spi_rst_n),
        .fifo_core_rst_n   (fifo_core_rst_n),
        .fifo_video_rst_n  (fifo_video_rst_n),
        .fifo_video_ready  (fifo_video_ready)
    );

    // SPI and registers
    spi_slave u_spi (
        .clk            (spi_clk_root),
        .cs_n           (spi_cs_n),
        .mosi           (spi_mosi),
        .test_mode      (test_mode),
        .test_rst_n     (rst_n),
        .miso           (spi_miso),
        .read_address   (read_address),
        .read_data      (read_data),
        .write_strobe   (write_strobe),
        .write_address  (write_address),
        .write_data     (write_data),
        .status_request (status_request)
    );

    reg_file u_reg_file (
        .clk              (spi_clk_root),
        .rst_n            (spi_rst_n),
        .scan_en          (scan_en),
        .write_strobe     (write_strobe),
        .write_address    (write_address),
        .write_data       (write_data),
        .read_address     (read_address),
        .read_data        (read_data),
        .status           ({core_status[3], video_status[2:0], core_status[2:0]}),
        .line_cycles      (core_status[19:4]),
        .fetch_latency    (core_status[27:20]),
        .frame_count      (video_status[18:3]),
        .mode             (written_mode),
        .soft_reset_core  (soft_reset_core),
        .soft_reset_video (soft_reset_video),
        .phase            (written_phase),
        .width            (written_width),
        .height           (written_height),
        .out_delay        (written_delay),
        .out_line_period  (written_period),
        .settings_toggle  (settings_toggle),
        .status_clear     (status_clear)
    );

    status_sync #(
        .WIDTH (28)
    ) u_status_core (
        .scan_en      (scan_en),
        .read_clk     (spi_clk_root),
        .read_rst_n   (spi_rst_n),
        .request      (status_request),
        .clear        (status_clear),
        .soft_reset   (soft_reset_core),
        .value        (core_status),
        .source_clk   (core_clk_free),
        .source_rst_n (core_rst_n),
        .source_value ({fetch_latency_max, line_cycles_max, core_flags}),
        .source_clear (core_flags_clear)
    );

    status_sync #(
        .WIDTH (19)
    ) u_status_video (
        .scan_en      (scan_en),
        .read_clk     (spi_clk_root),
        .read_rst_n   (spi_rst_n),
        .request      (status_request),
        .clear        (status_clear),
        .soft_reset   (soft_reset_video),
        .value        (video_status),
        .source_clk   (video_clk_free),
        .source_rst_n (video_rst_n),
        .source_value ({frame_count, video_flags}),
        .source_clear (video_flags_clear)
    );

    // Video settings and frame starts
    settings_sync #(
        .WIDTH (53)
    ) u_video_settings (
        .clk      (video_clk_free),
        .rst_n    (video_rst_n),
        .scan_en  (scan_en),
        .toggle   (settings_toggle),
        .held     ({written_period, written_delay, written_height, written_width, written_phase, written_mode}),
        .settings ({video_written_period, video_written_delay, video_written_height, video_written_width, video_written_phase, video_written_mode}),
        .load     (video_settings_load)
    );

    video_control u_video_control (
        .clk                (video_clk_free),
        .rst_n              (video_rst_n),
        .scan_en            (scan_en),
        .settings_load      (video_settings_load),
        .written_mode       (video_written_mode),
        .written_phase      (video_written_phase),
        .written_width      (video_written_width),
        .written_height     (video_written_height),
        .written_delay      (video_written_delay),
        .written_period     (video_written_period),
        .prev_marker        (prev_rise[10] & prev_fall[10]),
        .next_marker        (next_rise[10] & next_fall[10]),
        .vector_marker      (vector_marker),
        .fifo_ready         (fifo_video_ready),
        .output_busy        (output_busy),
        .prev_accept        (prev_accept),
        .next_accept        (next_accept),
        .vector_accept      (vector_accept),
        .prev_settings_push (prev_settings_push),
        .next_settings_push (next_settings_push),
        .prev_used          (prev_used),
        .next_used          (next_used),
        .vector_used        (vector_used),
        .output_start       (output_start),
        .mode               (video_mode),
        .phase              (video_phase),
        .width              (video_width),
        .height             (video_height),
        .delay              (video_delay),
        .period             (video_period),
        .last_pixel         (last_pixel),
        .last_line          (last_line),
        .gate_prev          (video_gate_prev),
        .gate_next          (video_gate_next),
        .gate_vector        (video_gate_vector),
        .gate_output        (video_gate_output),
        .prev_overflow      (prev_overflow),
        .next_overflow      (next_overflow),
        .vector_overflow    (vector_overflow),
        .underflow          (underflow),
        .flags_clear        (video_flags_clear),
        .flags              (video_flags),
        .frame_count        (frame_count)
    );

    // Video inputs: {valid, Y} on the rising edge, {frame start, C} on the falling one
    // Each control pin is captured on the ungated branch, so frame starts are
    // seen in every mode; the data pins follow their stream's root gate.
    ddr_in #(
        .WIDTH (1)
    ) u_ddr_prev_ctl (
        .clk       (video_clk_free),
        .rst_n     (video_rst_n),
        .pin       (vin_prev_ctl),
        .rise_data (prev_rise[10]),
        .fall_data (prev_fall[10])
    );

    ddr_in #(
        .WIDTH (10)
    ) u_ddr_prev (
        .clk       (video_clk_prev),
        .rst_n     (video_rst_n),
        .pin       (vin_prev),
        .rise_data (prev_rise[9:0]),
        .fall_data (prev_fall[9:0])
    );

    ddr_in #(
        .WIDTH (1)
    ) u_ddr_next_ctl (
        .clk       (video_clk_free),
        .rst_n     (video_rst_n),
        .pin       (vin_next_ctl),
        .rise_data (next_rise[10]),
        .fall_data (next_fall[10])
    );

    ddr_in #(
        .WIDTH (10)
    ) u_ddr_next (
        .clk       (video_clk_next),
        .rst_n     (video_rst_n),
        .pin       (vin_next),
        .rise_data (next_rise[9:0]),
        .fall_data (next_fall[9:0])
    );

    ddr_in #(
        .WIDTH (1)
    ) u_ddr_vector_ctl (
        .clk       (video_clk_free),
        .rst_n     (video_rst_n),
        .pin       (vin_vec_ctl),
        .rise_data (vector_rise[4]),
        .fall_data (vector_fall[4])
    );

    ddr_in #(
        .WIDTH (4)
    ) u_ddr_vector (
        .clk       (video_clk_vector),
        .rst_n     (video_rst_n),
        .pin       (vin_vec),
        .rise_data (vector_rise[3:0]),
        .fall_data (vector_fall[3:0])
    );

    stream_rx u_rx_prev (
        .clk           (video_clk_free),
        .clk_stream    (video_clk_prev),
        .rst_n         (fifo_video_rst_n),
        .pixel_valid   (prev_rise[10]),
        .pixel_marker  (prev_fall[10]),
        .pixel_y       (prev_rise[9:0]),
        .pixel_c       (prev_fall[9:0]),
        .frame_accept  (prev_accept),
        .settings_push (prev_settings_push),
        .stream_used   (prev_used),
        .settings      ({video_height, video_width, video_phase, video_mode}),
        .last_pixel    (last_pixel),
        .last_line     (last_line),
        .fifo_full     (prev_full),
        .fifo_push     (prev_push),
        .fifo_data     (prev_push_data),
        .overflow      (prev_overflow)
    );

    stream_rx u_rx_next (
        .clk           (video_clk_free),
        .clk_stream    (video_clk_next),
        .rst_n         (fifo_video_rst_n),
        .pixel_valid   (next_rise[10]),
        .pixel_marker  (next_fall[10]),
        .pixel_y       (next_rise[9:0]),
        .pixel_c       (next_fall[9:0]),
        .frame_accept  (next_accept),
        .settings_push (next_settings_push),
        .stream_used   (next_used),
        .settings      ({video_height, video_width, video_phase, video_mode}),
        .last_pixel    (last_pixel),
        .last_line     (last_line),
        .fifo_full     (next_full),
        .fifo_push     (next_push),
        .fifo_data     (next_push_data),
        .overflow      (next_overflow)
    );

    vector_rx u_rx_vector (
        .clk          (video_clk_free),
        .clk_vector   (video_clk_vector),
        .rst_n        (fifo_video_rst_n),
        .byte_valid   (vector_rise[4]),
        .byte_marker  (vector_fall[4]),
        .byte_high    (vector_rise[3:0]),
        .byte_low     (vector_fall[3:0]),
        .marker       (vector_marker),
        .frame_accept (vector_accept),
        .vector_used  (vector_used),
        .phase        (video_phase),
        .fifo_full    (vector_full),
        .fifo_push    (vector_push),
        .fifo_data    (vector_push_data),
        .overflow     (vector_overflow)
    );

    // Crossing FIFOs
    async_fifo #(
        .WIDTH         (66),
        .ADDRESS_WIDTH (3)
    ) u_fifo_prev (
        .scan_en     (scan_en),
        .write_clk   (video_clk_free),
        .write_rst_n (fifo_video_rst_n),
        .write_push  (prev_push),
        .write_data  (prev_push_data),
        .write_full  (prev_full),
        .write_free  (prev_free),
        .read_clk    (core_clk_prev),
        .read_rst_n  (fifo_core_rst_n),
        .read_pop    (prev_fifo_pop),
        .read_data   (prev_fifo_data),
        .read_empty  (prev_fifo_empty),
        .read_level  (prev_fifo_level)
    );

    async_fifo #(
        .WIDTH         (66),
        .ADDRESS_WIDTH (3)
    ) u_fifo_next (
        .scan_en     (scan_en),
        .write_clk   (video_clk_free),
        .write_rst_n (fifo_video_rst_n),
        .write_push  (next_push),
        .write_data  (next_push_data),
        .write_full  (next_full),
        .write_free  (next_free),
        .read_clk    (core_clk_next),
        .read_rst_n  (fifo_core_rst_n),
        .read_pop    (next_fifo_pop),
        .read_data   (next_fifo_data),
        .read_empty  (next_fifo_empty),
        .read_level  (next_fifo_level)
    );

    async_fifo #(
        .WIDTH         (18),
        .ADDRESS_WIDTH (5)
    ) u_fifo_vector (
        .scan_en     (scan_en),
        .write_clk   (video_clk_free),
        .write_rst_n (fifo_video_rst_n),
        .write_push  (vector_push),
        .write_data  (vector_push_data),
        .write_full  (vector_full),
        .write_free  (vector_free),
        .read_clk    (core_clk_vector),
        .read_rst_n  (fifo_core_rst_n),
        .read_pop    (vec_fifo_pop),
        .read_data   (vec_fifo_data),
        .read_empty  (vec_fifo_empty),
        .read_level  (vector_level)
    );

    async_fifo #(
        .WIDTH         (42),
        .ADDRESS_WIDTH (5),
        .WORD_GATES    (1)
    ) u_fifo_out (
        .scan_en     (scan_en),
        .write_clk   (core_clk_mix),
        .write_rst_n (fifo_core_rst_n),
        .write_push  (out_fifo_push),
        .write_data  (out_fifo_data),
        .write_full  (out_fifo_full),
        .write_free  (out_fifo_free),
        .read_clk    (video_clk_output),
        .read_rst_n  (fifo_video_rst_n),
        .read_pop    (pair_pop),
        .read_data   (pair),
        .read_empty  (pair_empty),
        .read_level  (pair_level)
    );

    // Core datapath
    core_datapath u_datapath (
        .clk_free          (core_clk_free),
        .clk_prev          (core_clk_prev),
        .clk_next          (core_clk_next),
        .clk_vec           (core_clk_vector),
        .clk_mix           (core_clk_mix),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .prev_fifo_data    (prev_fifo_data),
        .prev_fifo_empty   (prev_fifo_empty),
        .prev_fifo_pop     (prev_fifo_pop),
        .prev_fifo_level   (prev_fifo_level),
        .next_fifo_data    (next_fifo_data),
        .next_fifo_empty   (next_fifo_empty),
        .next_fifo_pop     (next_fifo_pop),
        .next_fifo_level   (next_fifo_level),
        .vec_fifo_data     (vec_fifo_data),
        .vec_fifo_empty    (vec_fifo_empty),
        .vec_fifo_pop      (vec_fifo_pop),
        .out_fifo_data     (out_fifo_data),
        .out_fifo_push     (out_fifo_push),
        .out_fifo_free     (out_fifo_free),
        .active_mode       (core_mode),
        .flags             (core_flags),
        .flags_clear       (core_flags_clear),
        .line_cycles_max   (line_cycles_max),
        .fetch_latency_max (fetch_latency_max)
    );

    // Output timing and DDR launch
    output_timing u_output_timing (
        .clk             (video_clk_output),
        .rst_n           (video_rst_n),
        .frame_start     (output_start),
        .last_pixel      (last_pixel),
        .last_line       (last_line),
        .delay           (video_delay),
        .period          (video_period),
        .pair            (pair),
        .pair_empty      (pair_empty),
        .pair_pop        (pair_pop),
        .out_y           (out_y),
        .out_c           (out_c),
        .out_valid       (out_valid),
        .out_frame_start (out_frame_start),
        .busy            (output_busy),
        .underflow       (underflow)
    );

    ddr_out #(
        .WIDTH (11)
    ) u_ddr_out (
        .clk       (video_clk_free),
        .hold_clk  (video_clk_output),
        .rst_n     (video_rst_n),
        .rise_data ({out_valid, out_y}),
        .fall_data ({out_frame_start, out_c}),
        .pin       ({vout_ctl, vout_data})
    );

    clock_forward u_ddr_clock (
        .clk (video_clk_free),
        .pin (clk_vid_out)
    );

endmodule
