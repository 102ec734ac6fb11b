// Core clock datapath: line window, vectors, fetch, interpolation, blend and median.
// Both frames share one issue point, so a bank conflict in either frame holds C0 of
// both and the frames stay in step; the sequencer issues a tile only when the output
// FIFO has room for every pair in flight, so C1 to C9 never stall. A tile takes ten
// cycles from its request register (C0) to the push into the output FIFO (C9).
module core_datapath #(
    parameter TILE_PAIRS = 1
) (
    input  wire        clk_free,
    input  wire        clk_prev,
    input  wire        clk_next,
    input  wire        clk_vec,
    input  wire        clk_mix,
    input  wire        rst_n,
    input  wire        scan_en,

    // Bits 63:60 of a stream word and bit 16 of a vector word are always zero
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [65:0] prev_fifo_data,
    input  wire        prev_fifo_empty,
    output wire        prev_fifo_pop,
    input  wire [3:0]  prev_fifo_level,
    input  wire [65:0] next_fifo_data,
    input  wire        next_fifo_empty,
    output wire        next_fifo_pop,
    input  wire [3:0]  next_fifo_level,
    input  wire [17:0] vec_fifo_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        vec_fifo_empty,
    output wire        vec_fifo_pop,

    output wire [41:0] out_fifo_data,
    output wire        out_fifo_push,
    input  wire [5:0]  out_fifo_free,

    output wire [1:0]  active_mode,
    output wire [3:0]  flags,
    input  wire        flags_clear,
    output wire [15:0] line_cycles_max,
    output wire [7:0]  fetch_latency_max
);

    // Settings and frame control
    wire [6:0]   phase;
    wire [7:0]   width8;
    wire [3:0]   height48;
    wire         use_prev;
    wire         use_next;
    wire         convert;
    wire         frame_start;
    wire         running;
    wire         vector_restart;
    wire         vector_lead;
    wire         vector_lag;
    wire         prev_control_pop;
    wire         next_control_pop;
    wire         prev_overrun;
    wire         next_overrun;
    wire         prev_frame_short;
    wire         next_frame_short;
    wire         vector_late;
    wire         vector_frame_start;

    // Sequencer
    wire [9:0]   lines_fetched;
    wire [9:0]   prev_lines_written;
    wire [9:0]   next_lines_written;
    wire [6:0]   query_row;
    wire         row_ready;
    wire [6:0]   rows_started;
    wire [6:0]   rows_finished;
    wire [1:0]   vector_read;
    wire [7:0]   vector_address;
    wire [1:0]   vector_capture;
    wire [29:0]  vector_data_0;
    wire [29:0]  vector_data_1;
    wire [1:0]   vector_write;
    wire [7:0]   vector_write_address;
    wire [29:0]  vector_write_data;
    wire         advance;
    wire         s2_valid;
    wire [10:0]  tile_x;
    wire [8:0]   tile_word;
    wire [1:0]   tile_offset;
    wire [9:0]   tile_y;
    wire [3:0]   tile_slot;
    wire         tile_line_start;
    wire [9:0]   prev_dx;
    wire [4:0]   prev_dy;
    wire [9:0]   next_dx;
    wire [4:0]   next_dy;
    wire         s3_valid;
    wire         c0_valid;
    wire         c0_new;
    wire         c0_line_first;
    wire         c0_line_last;
    wire         c0_exit;
    wire         probe_start;
    wire         c1_valid;
    wire         c2_valid;
    wire         c3_valid;
    wire         c4_valid;
    wire         c5_valid;
    wire         c5_line_start;
    wire         c5_frame_start;
    wire         c5_probe;

    // Frame paths
    wire         prev_write_request;
    wire         prev_write_priority;
    wire [5:0]   prev_write_ram;
    wire [9:0]   prev_write_address;
    wire [59:0]  prev_write_data;
    wire         prev_write_grant;
    wire [5:0]   prev_request;
    wire [17:0]  prev_request_ram;
    wire [59:0]  prev_request_address;
    wire [6:0]   prev_same_word;
    wire [5:0]   prev_served;
    wire         prev_hold;
    wire [5:0]   prev_fill;
    wire [16:0]  prev_params;
    wire [5:0]   prev_ram_read;
    wire [5:0]   prev_ram_write;
    wire [59:0]  prev_ram_address;
    wire [359:0] prev_read_data;
    wire [119:0] prev_cache_a;
    wire [119:0] prev_cache_b;
    wire [119:0] prev_cache_s;
    wire [69:0]  prev_samples_a;
    wire [69:0]  prev_samples_b;
    wire [39:0]  prev_static_c4;
    wire [1:0]   prev_weight;
    wire         prev_half_y;
    wire [39:0]  prev_compensated;
    wire [39:0]  prev_static;

    wire         next_write_request;
    wire         next_write_priority;
    wire [5:0]   next_write_ram;
    wire [9:0]   next_write_address;
    wire [59:0]  next_write_data;
    wire         next_write_grant;
    wire [5:0]   next_request;
    wire [17:0]  next_request_ram;
    wire [59:0]  next_request_address;
    wire [6:0]   next_same_word;
    wire [5:0]   next_served;
    wire         next_hold;
    wire [5:0]   next_fill;
    wire [16:0]  next_params;
    wire [5:0]   next_ram_read;
    wire [5:0]   next_ram_write;
    wire [59:0]  next_ram_address;
    wire [359:0] next_read_data;
    wire [119:0] next_cache_a;
    wire [119:0] next_cache_b;
    wire [119:0] next_cache_s;
    wire [69:0]  next_samples_a;
    wire [69:0]  next_samples_b;
    wire [39:0]  next_static_c4;
    wire [1:0]   next_weight;
    wire         next_half_y;
    wire [39:0]  next_compensated;
    wire [39:0]  next_static;

    // Mix path
    wire         c6_valid;
    wire         c6_line_start;
    wire         c6_frame_start;
    wire         c6_probe;
    wire [39:0]  compensated_prev;
    wire [39:0]  compensated_next;
    wire [39:0]  static_first;
    wire [39:0]  static_second;
    wire         c8_valid;
    wire         c8_line_start;
    wire         c8_frame_start;
    wire         c8_probe;
    wire [39:0]  blend_prev;
    wire [39:0]  blend_next;
    wire [39:0]  blended;
    wire [39:0]  blend_static_first;
    wire [39:0]  blend_static_second;
    wire         mix_clk_convert;
    wire         blend_busy;
    wire         probe_push;

    // Compensated-row branches
    wire         prev_clk_compensated;
    wire         next_clk_compensated;

    // A conflict in either frame holds C0 of both
    assign advance = ~(prev_hold | next_hold);

    frame_control u_control (
        .clk                (clk_free),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .prev_control_pop   (prev_control_pop),
        .prev_settings_only (prev_fifo_data[64]),
        .prev_settings      (prev_fifo_data[20:0]),
        .next_control_pop   (next_control_pop),
        .next_settings_only (next_fifo_data[64]),
        .next_settings      (next_fifo_data[20:0]),
        .vector_frame_start (vector_frame_start),
        .mode               (active_mode),
        .phase              (phase),
        .width8             (width8),
        .height48           (height48),
        .use_prev           (use_prev),
        .use_next           (use_next),
        .convert            (convert),
        .frame_start        (frame_start),
        .running            (running),
        .vector_restart     (vector_restart),
        .vector_lead        (vector_lead),
        .vector_lag         (vector_lag),
        .overrun_prev       (prev_overrun),
        .overrun_next       (next_overrun),
        .vector_late        (vector_late),
        .frame_short_prev   (prev_frame_short),
        .frame_short_next   (next_frame_short),
        .flags_clear        (flags_clear),
        .flags              (flags)
    );

    // Line writers
    line_writer #(
        .NEXT_FRAME (0)
    ) u_prev_writer (
        .clk            (clk_prev),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .fifo_kind      (prev_fifo_data[65:64]),
        .fifo_payload   (prev_fifo_data[59:0]),
        .fifo_empty     (prev_fifo_empty),
        .fifo_level     (prev_fifo_level),
        .fifo_pop       (prev_fifo_pop),
        .control_pop    (prev_control_pop),
        .control_enable (running),
        .mode           (active_mode),
        .lines_fetched  (lines_fetched),
        .lines_written  (prev_lines_written),
        .overrun        (prev_overrun),
        .frame_short    (prev_frame_short),
        .write_request  (prev_write_request),
        .write_priority (prev_write_priority),
        .write_ram      (prev_write_ram),
        .write_address  (prev_write_address),
        .write_data     (prev_write_data),
        .write_grant    (prev_write_grant)
    );

    line_writer #(
        .NEXT_FRAME (1)
    ) u_next_writer (
        .clk            (clk_next),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .fifo_kind      (next_fifo_data[65:64]),
        .fifo_payload   (next_fifo_data[59:0]),
        .fifo_empty     (next_fifo_empty),
        .fifo_level     (next_fifo_level),
        .fifo_pop       (next_fifo_pop),
        .control_pop    (next_control_pop),
        .control_enable (running),
        .mode           (active_mode),
        .lines_fetched  (lines_fetched),
        .lines_written  (next_lines_written),
        .overrun        (next_overrun),
        .frame_short    (next_frame_short),
        .write_request  (next_write_request),
        .write_priority (next_write_priority),
        .write_ram      (next_write_ram),
        .write_address  (next_write_address),
        .write_data     (next_write_data),
        .write_grant    (next_write_grant)
    );

    // Vectors
    vector_unit u_vector (
        .clk              (clk_vec),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .vec_fifo_frame   (vec_fifo_data[17]),
        .vec_fifo_payload (vec_fifo_data[15:0]),
        .vec_fifo_empty   (vec_fifo_empty),
        .vec_fifo_pop     (vec_fifo_pop),
        .frame_start      (vector_frame_start),
        .convert          (convert),
        .width8           (width8),
        .vector_restart   (vector_restart),
        .vector_lead      (vector_lead),
        .vector_lag       (vector_lag),
        .rows_started     (rows_started),
        .rows_finished    (rows_finished),
        .query_row        (query_row),
        .row_ready        (row_ready),
        .write            (vector_write),
        .write_address    (vector_write_address),
        .write_data       (vector_write_data)
    );

    vector_ram u_vec_ram_0 (
        .clk           (clk_vec),
        .scan_en       (scan_en),
        .read          (vector_read[0]),
        .read_address  (vector_address),
        .write         (vector_write[0]),
        .write_address (vector_write_address),
        .write_data    (vector_write_data),
        .capture       (vector_capture[0]),
        .read_data     (vector_data_0)
    );

    vector_ram u_vec_ram_1 (
        .clk           (clk_vec),
        .scan_en       (scan_en),
        .read          (vector_read[1]),
        .read_address  (vector_address),
        .write         (vector_write[1]),
        .write_address (vector_write_address),
        .write_data    (vector_write_data),
        .capture       (vector_capture[1]),
        .read_data     (vector_data_1)
    );

    // Tile sequencer
    tile_sequencer #(
        .TILE_PAIRS (TILE_PAIRS)
    ) u_sequencer (
        .clk                (clk_mix),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .mode               (active_mode),
        .width8             (width8),
        .height48           (height48),
        .frame_start        (frame_start),
        .prev_lines_written (prev_lines_written),
        .next_lines_written (next_lines_written),
        .lines_fetched      (lines_fetched),
        .query_row          (query_row),
        .row_ready          (row_ready),
        .vector_late        (vector_late),
        .rows_started       (rows_started),
        .rows_finished      (rows_finished),
        .vector_read        (vector_read),
        .vector_address     (vector_address),
        .vector_capture     (vector_capture),
        .vector_data_0      (vector_data_0),
        .vector_data_1      (vector_data_1),
        .out_fifo_free      (out_fifo_free),
        .pair_push          (out_fifo_push),
        .advance            (advance),
        .s2_valid           (s2_valid),
        .tile_x             (tile_x),
        .tile_word          (tile_word),
        .tile_offset        (tile_offset),
        .tile_y             (tile_y),
        .tile_slot          (tile_slot),
        .tile_line_start    (tile_line_start),
        .prev_dx            (prev_dx),
        .prev_dy            (prev_dy),
        .next_dx            (next_dx),
        .next_dy            (next_dy),
        .s3_valid           (s3_valid),
        .c0_valid           (c0_valid),
        .c0_new             (c0_new),
        .c0_line_first      (c0_line_first),
        .c0_line_last       (c0_line_last),
        .c0_exit            (c0_exit),
        .probe_start        (probe_start),
        .c1_valid           (c1_valid),
        .c2_valid           (c2_valid),
        .c3_valid           (c3_valid),
        .c4_valid           (c4_valid),
        .c5_valid           (c5_valid),
        .c5_line_start      (c5_line_start),
        .c5_frame_start     (c5_frame_start),
        .c5_probe           (c5_probe)
    );

    // Previous frame path
    // The compensated rows' fetch, crossbar, extraction and interpolation run
    // on a branch that only convert mode opens.
    clock_gate u_prev_compensated_gate (
        .clk         (clk_prev),
        .enable      (convert),
        .test_enable (scan_en),
        .gated_clk   (prev_clk_compensated)
    );

    fetch_engine u_prev_fetch (
        .clk             (clk_prev),
        .clk_compensated (prev_clk_compensated),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .flush           (frame_start),
        .frame_enable    (use_prev),
        .mc_enable       (convert),
        .width8          (width8),
        .height48        (height48),
        .advance         (advance),
        .s2_valid        (s2_valid),
        .tile_x          (tile_x),
        .tile_word       (tile_word),
        .tile_offset     (tile_offset),
        .tile_y          (tile_y),
        .tile_slot       (tile_slot),
        .tile_line_start (tile_line_start),
        .dx              (prev_dx),
        .dy              (prev_dy),
        .s3_valid        (s3_valid),
        .request         (prev_request),
        .request_ram     (prev_request_ram),
        .request_address (prev_request_address),
        .same_word       (prev_same_word),
        .served          (prev_served),
        .hold            (prev_hold),
        .fill            (prev_fill),
        .extract_params  (prev_params)
    );

    bank_arbiter u_prev_arbiter (
        .request         (prev_request),
        .request_ram     (prev_request_ram),
        .request_address (prev_request_address),
        .same_word       (prev_same_word),
        .served          (prev_served),
        .write_request   (prev_write_request),
        .write_priority  (prev_write_priority),
        .write_ram       (prev_write_ram),
        .write_address   (prev_write_address),
        .write_grant     (prev_write_grant),
        .ram_read        (prev_ram_read),
        .ram_write       (prev_ram_write),
        .ram_address     (prev_ram_address)
    );

    line_ram u_prev_ram_0 (
        .clk        (clk_prev),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (prev_ram_read[0]),
        .write      (prev_ram_write[0]),
        .address    (prev_ram_address[9:0]),
        .write_data (prev_write_data),
        .read_data  (prev_read_data[59:0])
    );

    line_ram u_prev_ram_1 (
        .clk        (clk_prev),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (prev_ram_read[1]),
        .write      (prev_ram_write[1]),
        .address    (prev_ram_address[19:10]),
        .write_data (prev_write_data),
        .read_data  (prev_read_data[119:60])
    );

    line_ram u_prev_ram_2 (
        .clk        (clk_prev),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (prev_ram_read[2]),
        .write      (prev_ram_write[2]),
        .address    (prev_ram_address[29:20]),
        .write_data (prev_write_data),
        .read_data  (prev_read_data[179:120])
    );

    line_ram u_prev_ram_3 (
        .clk        (clk_prev),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (prev_ram_read[3]),
        .write      (prev_ram_write[3]),
        .address    (prev_ram_address[39:30]),
        .write_data (prev_write_data),
        .read_data  (prev_read_data[239:180])
    );

    line_ram u_prev_ram_4 (
        .clk        (clk_prev),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (prev_ram_read[4]),
        .write      (prev_ram_write[4]),
        .address    (prev_ram_address[49:40]),
        .write_data (prev_write_data),
        .read_data  (prev_read_data[299:240])
    );

    line_ram u_prev_ram_5 (
        .clk        (clk_prev),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (prev_ram_read[5]),
        .write      (prev_ram_write[5]),
        .address    (prev_ram_address[59:50]),
        .write_data (prev_write_data),
        .read_data  (prev_read_data[359:300])
    );

    fetch_crossbar u_prev_crossbar (
        .clk             (clk_prev),
        .clk_compensated (prev_clk_compensated),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .fill            (prev_fill),
        .request_ram     (prev_request_ram),
        .read_data       (prev_read_data),
        .cache_a         (prev_cache_a),
        .cache_b         (prev_cache_b),
        .cache_s         (prev_cache_s)
    );

    pixel_extract u_prev_extract (
        .clk             (clk_prev),
        .clk_compensated (prev_clk_compensated),
        .scan_en         (scan_en),
        .mc_enable       (convert),
        .c0_exit         (c0_exit),
        .c1_valid        (c1_valid),
        .c2_valid        (c2_valid),
        .c3_valid        (c3_valid),
        .extract_params  (prev_params),
        .cache_a         (prev_cache_a),
        .cache_b         (prev_cache_b),
        .cache_s         (prev_cache_s),
        .samples_a       (prev_samples_a),
        .samples_b       (prev_samples_b),
        .static_pair     (prev_static_c4),
        .weight          (prev_weight),
        .half_y          (prev_half_y)
    );

    halfpel_interp u_prev_interp (
        .clk              (clk_prev),
        .clk_compensated  (prev_clk_compensated),
        .scan_en          (scan_en),
        .mc_enable        (convert),
        .c4_valid         (c4_valid),
        .samples_a        (prev_samples_a),
        .samples_b        (prev_samples_b),
        .static_in        (prev_static_c4),
        .weight           (prev_weight),
        .half_y_in        (prev_half_y),
        .compensated_pair (prev_compensated),
        .static_pair      (prev_static)
    );

    // Next frame path
    clock_gate u_next_compensated_gate (
        .clk         (clk_next),
        .enable      (convert),
        .test_enable (scan_en),
        .gated_clk   (next_clk_compensated)
    );

    fetch_engine u_next_fetch (
        .clk             (clk_next),
        .clk_compensated (next_clk_compensated),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .flush           (frame_start),
        .frame_enable    (use_next),
        .mc_enable       (convert),
        .width8          (width8),
        .height48        (height48),
        .advance         (advance),
        .s2_valid        (s2_valid),
        .tile_x          (tile_x),
        .tile_word       (tile_word),
        .tile_offset     (tile_offset),
        .tile_y          (tile_y),
        .tile_slot       (tile_slot),
        .tile_line_start (tile_line_start),
        .dx              (next_dx),
        .dy              (next_dy),
        .s3_valid        (s3_valid),
        .request         (next_request),
        .request_ram     (next_request_ram),
        .request_address (next_request_address),
        .same_word       (next_same_word),
        .served          (next_served),
        .hold            (next_hold),
        .fill            (next_fill),
        .extract_params  (next_params)
    );

    bank_arbiter u_next_arbiter (
        .request         (next_request),
        .request_ram     (next_request_ram),
        .request_address (next_request_address),
        .same_word       (next_same_word),
        .served          (next_served),
        .write_request   (next_write_request),
        .write_priority  (next_write_priority),
        .write_ram       (next_write_ram),
        .write_address   (next_write_address),
        .write_grant     (next_write_grant),
        .ram_read        (next_ram_read),
        .ram_write       (next_ram_write),
        .ram_address     (next_ram_address)
    );

    line_ram u_next_ram_0 (
        .clk        (clk_next),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (next_ram_read[0]),
        .write      (next_ram_write[0]),
        .address    (next_ram_address[9:0]),
        .write_data (next_write_data),
        .read_data  (next_read_data[59:0])
    );

    line_ram u_next_ram_1 (
        .clk        (clk_next),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (next_ram_read[1]),
        .write      (next_ram_write[1]),
        .address    (next_ram_address[19:10]),
        .write_data (next_write_data),
        .read_data  (next_read_data[119:60])
    );

    line_ram u_next_ram_2 (
        .clk        (clk_next),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (next_ram_read[2]),
        .write      (next_ram_write[2]),
        .address    (next_ram_address[29:20]),
        .write_data (next_write_data),
        .read_data  (next_read_data[179:120])
    );

    line_ram u_next_ram_3 (
        .clk        (clk_next),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (next_ram_read[3]),
        .write      (next_ram_write[3]),
        .address    (next_ram_address[39:30]),
        .write_data (next_write_data),
        .read_data  (next_read_data[239:180])
    );

    line_ram u_next_ram_4 (
        .clk        (clk_next),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (next_ram_read[4]),
        .write      (next_ram_write[4]),
        .address    (next_ram_address[49:40]),
        .write_data (next_write_data),
        .read_data  (next_read_data[299:240])
    );

    line_ram u_next_ram_5 (
        .clk        (clk_next),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .read       (next_ram_read[5]),
        .write      (next_ram_write[5]),
        .address    (next_ram_address[59:50]),
        .write_data (next_write_data),
        .read_data  (next_read_data[359:300])
    );

    fetch_crossbar u_next_crossbar (
        .clk             (clk_next),
        .clk_compensated (next_clk_compensated),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .fill            (next_fill),
        .request_ram     (next_request_ram),
        .read_data       (next_read_data),
        .cache_a         (next_cache_a),
        .cache_b         (next_cache_b),
        .cache_s         (next_cache_s)
    );

    pixel_extract u_next_extract (
        .clk             (clk_next),
        .clk_compensated (next_clk_compensated),
        .scan_en         (scan_en),
        .mc_enable       (convert),
        .c0_exit         (c0_exit),
        .c1_valid        (c1_valid),
        .c2_valid        (c2_valid),
        .c3_valid        (c3_valid),
        .extract_params  (next_params),
        .cache_a         (next_cache_a),
        .cache_b         (next_cache_b),
        .cache_s         (next_cache_s),
        .samples_a       (next_samples_a),
        .samples_b       (next_samples_b),
        .static_pair     (next_static_c4),
        .weight          (next_weight),
        .half_y          (next_half_y)
    );

    halfpel_interp u_next_interp (
        .clk              (clk_next),
        .clk_compensated  (next_clk_compensated),
        .scan_en          (scan_en),
        .mc_enable        (convert),
        .c4_valid         (c4_valid),
        .samples_a        (next_samples_a),
        .samples_b        (next_samples_b),
        .static_in        (next_static_c4),
        .weight           (next_weight),
        .half_y_in        (next_half_y),
        .compensated_pair (next_compensated),
        .static_pair      (next_static)
    );

    // Mix path
    // Join and blend run on a branch that convert mode opens, and that stays
    // open until their pipeline has drained.
    clock_gate u_mix_convert_gate (
        .clk         (clk_mix),
        .enable      (convert | c6_valid | blend_busy),
        .test_enable (scan_en),
        .gated_clk   (mix_clk_convert)
    );

    frame_join u_join (
        .clk              (mix_clk_convert),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .flush            (frame_start),
        .mode             (active_mode),
        .c5_valid         (c5_valid),
        .c5_line_start    (c5_line_start),
        .c5_frame_start   (c5_frame_start),
        .c5_probe         (c5_probe),
        .prev_compensated (prev_compensated),
        .prev_static      (prev_static),
        .next_compensated (next_compensated),
        .next_static      (next_static),
        .c6_valid         (c6_valid),
        .c6_line_start    (c6_line_start),
        .c6_frame_start   (c6_frame_start),
        .c6_probe         (c6_probe),
        .compensated_prev (compensated_prev),
        .compensated_next (compensated_next),
        .static_first     (static_first),
        .static_second    (static_second)
    );

    phase_blend u_blend (
        .clk                 (mix_clk_convert),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .flush               (frame_start),
        .mode                (active_mode),
        .phase               (phase),
        .c6_valid            (c6_valid),
        .c6_line_start       (c6_line_start),
        .c6_frame_start      (c6_frame_start),
        .c6_probe            (c6_probe),
        .compensated_prev    (compensated_prev),
        .compensated_next    (compensated_next),
        .static_first        (static_first),
        .static_second       (static_second),
        .c8_valid            (c8_valid),
        .c8_line_start       (c8_line_start),
        .c8_frame_start      (c8_frame_start),
        .c8_probe            (c8_probe),
        .blend_prev          (blend_prev),
        .blend_next          (blend_next),
        .blended             (blended),
        .blend_static_first  (blend_static_first),
        .blend_static_second (blend_static_second),
        .busy                (blend_busy)
    );

    output_writer u_output (
        .clk            (clk_mix),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .flush          (frame_start),
        .mode           (active_mode),
        .c5_valid       (c5_valid),
        .c5_line_start  (c5_line_start),
        .c5_frame_start (c5_frame_start),
        .c5_probe       (c5_probe),
        .prev_static    (prev_static),
        .next_static    (next_static),
        .c8_valid       (c8_valid),
        .c8_line_start  (c8_line_start),
        .c8_frame_start (c8_frame_start),
        .c8_probe       (c8_probe),
        .blend_prev     (blend_prev),
        .blend_next     (blend_next),
        .blended        (blended),
        .static_first   (blend_static_first),
        .static_second  (blend_static_second),
        .out_fifo_data  (out_fifo_data),
        .out_fifo_push  (out_fifo_push),
        .probe_push     (probe_push)
    );

    perf_counter u_perf (
        .clk               (clk_mix),
        .clk_free          (clk_free),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .flush             (frame_start),
        .c0_valid          (c0_valid),
        .c0_new            (c0_new),
        .c0_line_first     (c0_line_first),
        .c0_line_last      (c0_line_last),
        .c0_exit           (c0_exit),
        .probe_start       (probe_start),
        .probe_push        (probe_push),
        .flags_clear       (flags_clear),
        .line_cycles_max   (line_cycles_max),
        .fetch_latency_max (fetch_latency_max)
    );

endmodule
