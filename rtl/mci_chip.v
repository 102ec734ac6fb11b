// Pad ring of the motion-compensated interpolator and its core
module mci_chip (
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
    input  wire [3:0] scan_in,
    output wire [3:0] scan_out
);

    wire       core_clk_core;
    wire       core_rst_n;
    wire       core_clk_spi;
    wire       core_spi_cs_n;
    wire       core_spi_mosi;
    wire       core_spi_miso;
    wire [9:0] core_vin_prev;
    wire       core_vin_prev_ctl;
    wire       core_clk_vid_in;
    wire [3:0] core_vin_vec;
    wire       core_vin_vec_ctl;
    wire [9:0] core_vin_next;
    wire       core_vin_next_ctl;
    wire       core_clk_vid_out;
    wire [9:0] core_vout_data;
    wire       core_vout_ctl;
    wire       core_test_mode;
    wire       core_scan_en;
    wire [3:0] core_scan_in;
    wire [3:0] core_scan_out;

    // North: SPI, core clock and reset
    pad_in u_pad_clk_core (.pad (clk_core), .core (core_clk_core));
    pad_in u_pad_rst_n (.pad (rst_n), .core (core_rst_n));
    pad_in u_pad_clk_spi (.pad (clk_spi), .core (core_clk_spi));
    pad_in u_pad_spi_cs_n (.pad (spi_cs_n), .core (core_spi_cs_n));
    pad_in u_pad_spi_mosi (.pad (spi_mosi), .core (core_spi_mosi));
    pad_out u_pad_spi_miso (.core (core_spi_miso), .pad (spi_miso));
    (* keep *) pad_vdd u_pad_vdd_n0 ();
    (* keep *) pad_vss u_pad_vss_n0 ();
    (* keep *) pad_iovdd u_pad_iovdd_n0 ();
    (* keep *) pad_iovss u_pad_iovss_n0 ();

    // West: previous-frame stream, video clock and vectors, next-frame stream
    pad_in u_pad_vin_prev_0 (.pad (vin_prev[0]), .core (core_vin_prev[0]));
    pad_in u_pad_vin_prev_1 (.pad (vin_prev[1]), .core (core_vin_prev[1]));
    pad_in u_pad_vin_prev_2 (.pad (vin_prev[2]), .core (core_vin_prev[2]));
    pad_in u_pad_vin_prev_3 (.pad (vin_prev[3]), .core (core_vin_prev[3]));
    pad_in u_pad_vin_prev_4 (.pad (vin_prev[4]), .core (core_vin_prev[4]));
    pad_in u_pad_vin_prev_5 (.pad (vin_prev[5]), .core (core_vin_prev[5]));
    pad_in u_pad_vin_prev_6 (.pad (vin_prev[6]), .core (core_vin_prev[6]));
    pad_in u_pad_vin_prev_7 (.pad (vin_prev[7]), .core (core_vin_prev[7]));
    pad_in u_pad_vin_prev_8 (.pad (vin_prev[8]), .core (core_vin_prev[8]));
    pad_in u_pad_vin_prev_9 (.pad (vin_prev[9]), .core (core_vin_prev[9]));
    pad_in u_pad_vin_prev_ctl (.pad (vin_prev_ctl), .core (core_vin_prev_ctl));
    pad_in u_pad_clk_vid_in (.pad (clk_vid_in), .core (core_clk_vid_in));
    pad_in u_pad_vin_vec_0 (.pad (vin_vec[0]), .core (core_vin_vec[0]));
    pad_in u_pad_vin_vec_1 (.pad (vin_vec[1]), .core (core_vin_vec[1]));
    pad_in u_pad_vin_vec_2 (.pad (vin_vec[2]), .core (core_vin_vec[2]));
    pad_in u_pad_vin_vec_3 (.pad (vin_vec[3]), .core (core_vin_vec[3]));
    pad_in u_pad_vin_vec_ctl (.pad (vin_vec_ctl), .core (core_vin_vec_ctl));
    pad_in u_pad_vin_next_0 (.pad (vin_next[0]), .core (core_vin_next[0]));
    pad_in u_pad_vin_next_1 (.pad (vin_next[1]), .core (core_vin_next[1]));
    pad_in u_pad_vin_next_2 (.pad (vin_next[2]), .core (core_vin_next[2]));
    pad_in u_pad_vin_next_3 (.pad (vin_next[3]), .core (core_vin_next[3]));
    pad_in u_pad_vin_next_4 (.pad (vin_next[4]), .core (core_vin_next[4]));
    pad_in u_pad_vin_next_5 (.pad (vin_next[5]), .core (core_vin_next[5]));
    pad_in u_pad_vin_next_6 (.pad (vin_next[6]), .core (core_vin_next[6]));
    pad_in u_pad_vin_next_7 (.pad (vin_next[7]), .core (core_vin_next[7]));
    pad_in u_pad_vin_next_8 (.pad (vin_next[8]), .core (core_vin_next[8]));
    pad_in u_pad_vin_next_9 (.pad (vin_next[9]), .core (core_vin_next[9]));
    pad_in u_pad_vin_next_ctl (.pad (vin_next_ctl), .core (core_vin_next_ctl));
    (* keep *) pad_vdd u_pad_vdd_w0 ();
    (* keep *) pad_vss u_pad_vss_w0 ();
    (* keep *) pad_iovdd u_pad_iovdd_w0 ();
    (* keep *) pad_iovss u_pad_iovss_w0 ();

    // East: output stream and its forwarded clock
    pad_out u_pad_clk_vid_out (.core (core_clk_vid_out), .pad (clk_vid_out));
    pad_out u_pad_vout_data_0 (.core (core_vout_data[0]), .pad (vout_data[0]));
    pad_out u_pad_vout_data_1 (.core (core_vout_data[1]), .pad (vout_data[1]));
    pad_out u_pad_vout_data_2 (.core (core_vout_data[2]), .pad (vout_data[2]));
    pad_out u_pad_vout_data_3 (.core (core_vout_data[3]), .pad (vout_data[3]));
    pad_out u_pad_vout_data_4 (.core (core_vout_data[4]), .pad (vout_data[4]));
    pad_out u_pad_vout_data_5 (.core (core_vout_data[5]), .pad (vout_data[5]));
    pad_out u_pad_vout_data_6 (.core (core_vout_data[6]), .pad (vout_data[6]));
    pad_out u_pad_vout_data_7 (.core (core_vout_data[7]), .pad (vout_data[7]));
    pad_out u_pad_vout_data_8 (.core (core_vout_data[8]), .pad (vout_data[8]));
    pad_out u_pad_vout_data_9 (.core (core_vout_data[9]), .pad (vout_data[9]));
    pad_out u_pad_vout_ctl (.core (core_vout_ctl), .pad (vout_ctl));
    (* keep *) pad_vdd u_pad_vdd_e0 ();
    (* keep *) pad_vss u_pad_vss_e0 ();
    (* keep *) pad_iovdd u_pad_iovdd_e0 ();
    (* keep *) pad_iovss u_pad_iovss_e0 ();
    (* keep *) pad_vdd u_pad_vdd_e1 ();
    (* keep *) pad_vss u_pad_vss_e1 ();
    (* keep *) pad_iovdd u_pad_iovdd_e1 ();
    (* keep *) pad_iovss u_pad_iovss_e1 ();

    // South: test pins
    pad_in u_pad_test_mode (.pad (test_mode), .core (core_test_mode));
    pad_in u_pad_scan_en (.pad (scan_en), .core (core_scan_en));
    pad_in u_pad_scan_in_0 (.pad (scan_in[0]), .core (core_scan_in[0]));
    pad_in u_pad_scan_in_1 (.pad (scan_in[1]), .core (core_scan_in[1]));
    pad_in u_pad_scan_in_2 (.pad (scan_in[2]), .core (core_scan_in[2]));
    pad_in u_pad_scan_in_3 (.pad (scan_in[3]), .core (core_scan_in[3]));
    pad_out u_pad_scan_out_0 (.core (core_scan_out[0]), .pad (scan_out[0]));
    pad_out u_pad_scan_out_1 (.core (core_scan_out[1]), .pad (scan_out[1]));
    pad_out u_pad_scan_out_2 (.core (core_scan_out[2]), .pad (scan_out[2]));
    pad_out u_pad_scan_out_3 (.core (core_scan_out[3]), .pad (scan_out[3]));
    (* keep *) pad_vdd u_pad_vdd_s0 ();
    (* keep *) pad_vss u_pad_vss_s0 ();
    (* keep *) pad_iovdd u_pad_iovdd_s0 ();
    (* keep *) pad_iovss u_pad_iovss_s0 ();

    mci_core u_core (
        .clk_core     (core_clk_core),
        .rst_n        (core_rst_n),
        .clk_spi      (core_clk_spi),
        .spi_cs_n     (core_spi_cs_n),
        .spi_mosi     (core_spi_mosi),
        .spi_miso     (core_spi_miso),
        .vin_prev     (core_vin_prev),
        .vin_prev_ctl (core_vin_prev_ctl),
        .clk_vid_in   (core_clk_vid_in),
        .vin_vec      (core_vin_vec),
        .vin_vec_ctl  (core_vin_vec_ctl),
        .vin_next     (core_vin_next),
        .vin_next_ctl (core_vin_next_ctl),
        .clk_vid_out  (core_clk_vid_out),
        .vout_data    (core_vout_data),
        .vout_ctl     (core_vout_ctl),
        .test_mode    (core_test_mode),
        .scan_en      (core_scan_en),
        .scan_in      (core_scan_in),
        .scan_out     (core_scan_out)
    );

endmodule
