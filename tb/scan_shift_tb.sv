// Scan shift testbench: every chain of the layout netlist of mci_chip
`timescale 1ns/1ps

package scan_shift_watch;
  bit shifting = 1'b0;
  int resets = 0;
endpackage

// Any reset pin that falls while the chains shift is counted
module scan_reset_watch (
  input logic reset_n
);
  always @(negedge reset_n) begin
    if (scan_shift_watch::shifting) begin
      if (scan_shift_watch::resets < 10) begin
        $display("reset during shift at %m, %0.1f ns", $realtime);
      end
      scan_shift_watch::resets++;
    end
  end
endmodule

bind sg13g2_sdfrbpq_1 scan_reset_watch u_reset_watch (.reset_n(RESET_B));
bind sg13g2_sdfrbpq_2 scan_reset_watch u_reset_watch (.reset_n(RESET_B));
bind sg13g2_dllrq_1 scan_reset_watch u_reset_watch (.reset_n(RESET_B));

module scan_shift_tb;

  localparam real HALF_PERIOD = 25.0;
  localparam real STROBE = 40.0;
  localparam int CHAINS = 4;
  localparam int MAX_CYCLES = 16384;

  // Pins
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic clk_spi = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  logic clk_vid_in = 1'b0;
  logic [9:0] vin_prev = '0;
  logic vin_prev_ctl = 1'b0;
  logic [3:0] vin_vec = '0;
  logic vin_vec_ctl = 1'b0;
  logic [9:0] vin_next = '0;
  logic vin_next_ctl = 1'b0;
  wire clk_vid_out;
  wire [9:0] vout_data;
  wire vout_ctl;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [3:0] scan_in = '0;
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

  // Scan clock, 20 MHz on clk_core
  always #(HALF_PERIOD) clk_core = ~clk_core;

  int length[CHAINS];
  int cycles;
  bit sent[CHAINS][MAX_CYCLES];
  bit seen[CHAINS][MAX_CYCLES];

  // Shift delay in cycles that reproduces scan_in on scan_out, or -1
  function automatic int measured_delay(int chain, int longest);
    for (int delay = 1; delay <= longest; delay++) begin
      bit same = 1'b1;
      for (int cycle = delay; cycle < cycles && same; cycle++) begin
        same = (seen[chain][cycle] == sent[chain][cycle - delay]);
      end
      if (same) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int longest = 0;
    int failures = 0;
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +chain_length_%0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // The pattern runs for three chain lengths, so that after the chain
    // fills every element passes two lengths of random bits.
    cycles = 3 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d are too long for this testbench", longest);
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        sent[chain][cycle] = 1'($urandom);
      end
    end

    // Shift
    // scan_in changes and scan_out is read 40 ns after each rising edge,
    // well clear of both edges.
    repeat (4) @(posedge clk_core);
    scan_shift_watch::shifting = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_core);
      #(STROBE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
    end
    scan_shift_watch::shifting = 1'b0;

    // Compare
    $display("%0d shift cycles at 20 MHz", cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first;
      errors = 0;
      first = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] != sent[chain][cycle - length[chain]]) begin
          errors++;
          if (first < 0) begin
            first = cycle;
          end
        end
      end
      if (errors == 0) begin
        $display("chain %0d: length %0d, %0d bits compared, pass", chain, length[chain], cycles - length[chain]);
      end else begin
        int delay;
        delay = measured_delay(chain, 2 * longest);
        failures++;
        if (delay > 0) begin
          $display("chain %0d: length %0d expected, scan_out follows scan_in after %0d cycles, fail", chain, length[chain], delay);
        end else begin
          $display("chain %0d: length %0d expected, %0d of %0d bits wrong from cycle %0d, no delay reproduces scan_in, fail",
                   chain, length[chain], errors, cycles - length[chain], first);
        end
      end
    end
    if (scan_shift_watch::resets > 0) begin
      $display("%0d resets during shift, fail", scan_shift_watch::resets);
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $display("SCAN-SHIFT FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
