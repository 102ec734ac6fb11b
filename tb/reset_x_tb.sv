// Four-state reset testbench: control signals of mci_chip after rst_n from an unknown start
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF = 4.8075;
  localparam real VIDEO_HALF = 10.0;
  localparam real VIDEO_OFFSET = 3.1;
  localparam real SPI_HALF = 40.0;
  localparam int RESET_CYCLES = 8;
  localparam logic [15:0] CHIP_ID = 16'h4D43;

  // Cycles after the release of rst_n from which every listed signal must be
  // known, counted in clk_core, and how long the check then runs
  parameter int SETTLE_CYCLES = 4;
  parameter int CHECK_CYCLES = 256;

  // Pins
  logic clk_core = 1'b0;
  logic rst_n;
  logic clk_spi;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  logic clk_vid_in = 1'b0;
  logic [9:0] vin_prev;
  logic vin_prev_ctl;
  logic [3:0] vin_vec;
  logic vin_vec_ctl;
  logic [9:0] vin_next;
  logic vin_next_ctl;
  wire clk_vid_out;
  wire [9:0] vout_data;
  wire vout_ctl;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  mci_chip dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .clk_spi(clk_spi),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .vin_prev(vin_prev),
    .vin_prev_ctl(vin_prev_ctl),
    .clk_vid_in(clk_vid_in),
    .vin_vec(vin_vec),
    .vin_vec_ctl(vin_vec_ctl),
    .vin_next(vin_next),
    .vin_next_ctl(vin_next_ctl),
    .clk_vid_out(clk_vid_out),
    .vout_data(vout_data),
    .vout_ctl(vout_ctl),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #(VIDEO_OFFSET);
    forever #(VIDEO_HALF) clk_vid_in = ~clk_vid_in;
  end

  // Unknown signals
  // Each signal is reported once, with the first time it was seen unknown
  // inside the check window.
  localparam int MAX_SIGNALS = 1024;
  bit checking = 1'b0;
  bit reported[MAX_SIGNALS];
  int unknown_count = 0;
  int sample_count = 0;

  function automatic void check(int index, string name, logic [127:0] value);
    if (checking && $isunknown(value) && !reported[index]) begin
      reported[index] = 1'b1;
      unknown_count++;
      $display("unknown %s at %0.3f ns", name, $realtime);
    end
  endfunction

  `include "reset_x_signals.svh"

  always @(negedge clk_core) begin
    #0.5;
    sample_count++;
    check_signals();
  end

  always @(negedge clk_vid_in) begin
    #0.5;
    sample_count++;
    check_signals();
  end

  // SPI read of one register
  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [23:0] frame;
    frame = {1'b0, address, 16'h0000};
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      spi_mosi = frame[bit_index];
      #(SPI_HALF);
      clk_spi = 1'b1;
      if (bit_index < 16) begin
        data[bit_index] = spi_miso;
      end
      #(SPI_HALF);
      clk_spi = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SPI_HALF);
  endtask

  // Reset at its minimum length, then release
  int video_edges = 0;
  int core_edges = 0;
  realtime release_time;

  always @(posedge clk_vid_in) begin
    if (rst_n === 1'b0) begin
      video_edges++;
    end
  end

  always @(posedge clk_core) begin
    if (rst_n === 1'b0) begin
      core_edges++;
    end
  end

  // Every input pin is unknown at power-up and takes its idle value 1 ns
  // later. Without that edge an asynchronous reset or clear that is low from
  // time 0 would never act, in particular in the SPI domain, whose clock is
  // stopped.
  initial begin
    #1;
    rst_n = 1'b0;
    clk_spi = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    vin_prev = '0;
    vin_prev_ctl = 1'b0;
    vin_vec = '0;
    vin_vec_ctl = 1'b0;
    vin_next = '0;
    vin_next_ctl = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  initial begin
    logic [15:0] id;
    wait (video_edges >= RESET_CYCLES && core_edges >= RESET_CYCLES);
    #2;
    rst_n = 1'b1;
    release_time = $realtime;
    $display("rst_n low for %0d clk_vid_in and %0d clk_core edges, released at %0.3f ns",
             video_edges, core_edges, release_time);

    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checking = 1'b1;
    $display("check from %0.3f ns", $realtime);
    repeat (CHECK_CYCLES) @(posedge clk_core);

    // The SPI domain leaves reset on the first edges of this transfer
    spi_read(7'h00, id);
    repeat (8) @(posedge clk_core);

    $display("%0d samples of %0d signals, %0d unknown", sample_count, SIGNAL_COUNT, unknown_count);
    if (id !== CHIP_ID) begin
      $display("ID read 0x%h, expected 0x%h", id, CHIP_ID);
      unknown_count++;
    end
    if (unknown_count == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL");
      $error("unknown control signals after reset");
    end
    $finish;
  end

endmodule
