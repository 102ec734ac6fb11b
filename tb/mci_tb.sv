// Self-checking top-level testbench of mci_chip
`timescale 1ns/1ps

module mci_tb;

  localparam int COMMAND_DEPTH = 4096;
  localparam int BURST_DEPTH = 16384;
  localparam int SAMPLE_DEPTH = 1 << 18;
  localparam int SEGMENT_DEPTH = 8192;
  localparam int PIXEL_DEPTH = 1 << 17;

  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_CUT = 3;
  localparam int OP_LONG = 4;
  localparam int OP_RESET = 5;
  localparam int OP_MARK = 6;
  localparam int OP_END = 7;

  localparam int KIND_EXACT = 1;
  localparam int KIND_BLACK_OR_EXACT = 2;
  localparam int KIND_LOOSE = 3;
  localparam int KIND_BLACK = 4;
  localparam int KIND_FREE = 5;

  localparam logic [9:0] BLACK_Y = 10'd64;
  localparam logic [9:0] BLACK_C = 10'd512;

  localparam real VIDEO_PERIOD = 20.0;
  localparam real SPI_HALF = 40.0;
  localparam int CHECK_FROM = 16;
  localparam int RESET_CYCLES = 8;

  // Pins
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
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
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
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

  // Case data
  logic [159:0] commands [0:COMMAND_DEPTH-1];
  logic [103:0] bursts [0:BURST_DEPTH-1];
  logic [31:0] samples [0:SAMPLE_DEPTH-1];
  logic [95:0] segments [0:SEGMENT_DEPTH-1];
  logic [19:0] pixels [0:PIXEL_DEPTH-1];

  string test = "workload";
  real core_period = 9.615;
  int errors = 0;
  int reported = 0;
  int report_limit = 16;
  int last_error_cycle = -1;
  int end_cycle = 0;
  bit loaded = 1'b0;
  bit finished = 1'b0;

  task automatic fail(input string message);
    errors++;
    last_error_cycle = vcycle;
    if (reported < report_limit) begin
      reported++;
      $display("[%0t] ERROR %s", $time, message);
    end
  endtask

  // Clocks and the video cycle count
  int vcycle = -1;
  real last_video_rise = 0.0;
  event tick;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      core_period = text.atoreal();
    end
    #(core_period * 0.37);
    forever begin
      #(core_period / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    forever begin
      #(VIDEO_PERIOD / 2.0) clk_vid_in = ~clk_vid_in;
    end
  end

  always @(posedge clk_vid_in) begin
    vcycle = vcycle + 1;
    last_video_rise = $realtime;
    -> tick;
  end

  // Source streams
  int burst_first [0:2];
  int burst_at [0:2];

  function automatic logic [21:0] sample_at(input int stream, input int cycle);
    logic [103:0] entry;
    int start;
    int count;
    while (1) begin
      entry = bursts[burst_at[stream]];
      if (entry[103:96] != 8'(stream)) begin
        return '0;
      end
      start = int'(entry[95:64]);
      count = int'(entry[63:32]);
      if (cycle < start + count) begin
        break;
      end
      burst_at[stream]++;
    end
    if (cycle < start) begin
      return '0;
    end
    return {1'b1, samples[int'(entry[31:0]) + cycle - start][20:0]};
  endfunction

  logic [21:0] this_sample [0:2];
  logic [21:0] next_sample [0:2];

  // Data is valid 3 ns either side of each edge and scrambled in between
  task automatic scramble();
    vin_prev = 10'($urandom);
    vin_next = 10'($urandom);
    vin_vec = 4'($urandom);
    vin_prev_ctl = 1'($urandom);
    vin_next_ctl = 1'($urandom);
    vin_vec_ctl = 1'($urandom);
  endtask

  task automatic drive_falling();
    vin_prev = this_sample[0][21] ? this_sample[0][9:0] : 10'($urandom);
    vin_prev_ctl = this_sample[0][21] ? this_sample[0][20] : 1'($urandom);
    vin_next = this_sample[1][21] ? this_sample[1][9:0] : 10'($urandom);
    vin_next_ctl = this_sample[1][21] ? this_sample[1][20] : 1'($urandom);
    vin_vec = this_sample[2][21] ? this_sample[2][3:0] : 4'($urandom);
    vin_vec_ctl = this_sample[2][21] ? this_sample[2][8] : 1'($urandom);
  endtask

  task automatic drive_rising();
    vin_prev = next_sample[0][21] ? next_sample[0][19:10] : 10'($urandom);
    vin_prev_ctl = next_sample[0][21];
    vin_next = next_sample[1][21] ? next_sample[1][19:10] : 10'($urandom);
    vin_next_ctl = next_sample[1][21];
    vin_vec = next_sample[2][21] ? next_sample[2][7:4] : 4'($urandom);
    vin_vec_ctl = next_sample[2][21];
  endtask

  always @(tick) begin
    if (loaded) begin
      for (int stream = 0; stream < 3; stream++) begin
        this_sample[stream] = sample_at(stream, vcycle);
        next_sample[stream] = sample_at(stream, vcycle + 1);
      end
      #3.0 scramble();
      #4.0 drive_falling();
      #6.0 scramble();
      #4.0 drive_rising();
    end
  end

  // SPI master, mode 0 at 12.5 MHz
  task automatic spi_transfer(input int bits, input logic [23:0] word, output logic [15:0] data);
    logic [31:0] frame;
    frame = {word, 8'($urandom)};
    data = '0;
    if (spi_miso !== 1'b0) begin
      fail($sformatf("spi_miso is %b before a transfer", spi_miso));
    end
    spi_cs_n = 1'b0;
    spi_mosi = frame[31];
    for (int i = 0; i < bits; i++) begin
      #(SPI_HALF - 28.0);
      if (i >= 8 && i < 24) begin
        data[23 - i] = spi_miso;
      end
      else if (spi_miso !== 1'b0) begin
        fail($sformatf("spi_miso is %b in bit %0d of a transfer", spi_miso, 23 - i));
      end
      #28.0 clk_spi = 1'b1;
      #SPI_HALF clk_spi = 1'b0;
      spi_mosi = (i + 1 < 32) ? frame[30 - i] : 1'($urandom);
    end
    #SPI_HALF spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #SPI_HALF;
    if (spi_miso !== 1'b0) begin
      fail($sformatf("spi_miso is %b after a transfer", spi_miso));
    end
    #(3.0 * SPI_HALF);
  endtask

  // Command sequencer
  task automatic run_command(input logic [159:0] command);
    int op;
    logic [6:0] address;
    logic [15:0] data;
    logic [15:0] expect_value;
    logic [15:0] mask;
    logic [15:0] alternative;
    logic [31:0] argument;
    logic [15:0] offset;
    logic [15:0] got;
    op = int'(command[127:120]);
    address = command[118:112];
    data = command[111:96];
    expect_value = command[95:80];
    mask = command[79:64];
    alternative = command[63:48];
    argument = command[47:16];
    offset = command[15:0];

    case (op)
      OP_WRITE: spi_transfer(24, {1'b1, address, data}, got);
      OP_CUT: spi_transfer(int'(argument), {1'b1, address, data}, got);
      OP_LONG: spi_transfer(int'(argument), {1'b1, address, data}, got);
      OP_READ: begin
        spi_transfer(24, {1'b0, address, 16'h0000}, got);
        if ((got & mask) !== (expect_value & mask) && (got & mask) !== (alternative & mask)) begin
          fail($sformatf("register 0x%02h read 0x%04h, expected 0x%04h (mask 0x%04h)",
                         address, got, expect_value, mask));
        end
        if (argument == 1) begin
          $display("FIGURE line_cycles %0d", got);
        end
        if (argument == 2) begin
          $display("FIGURE fetch_latency_cycles %0d", got);
        end
      end
      OP_RESET: begin
        fork
          begin
            #(real'(offset) / 1000.0) rst_n = 1'b0;
            #(real'(argument) / 1000.0) rst_n = 1'b1;
          end
        join_none
      end
      OP_MARK: begin
        if (argument == 1) begin
          $display("FIGURE %s_start_ns %0d", test, $time);
        end
        else begin
          $display("FIGURE %s_end_ns %0d", test, $time);
        end
      end
      default: begin
        fail($sformatf("unknown command %0d", op));
      end
    endcase
  endtask

  initial begin
    string folder;
    logic [159:0] command;
    int index;
    int stream;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    void'($value$plusargs("report_limit=%d", report_limit));
    folder = {"tests/cases/", test, "/"};
    $readmemh({folder, "commands.hex"}, commands);
    $readmemh({folder, "bursts.hex"}, bursts);
    $readmemh({folder, "samples.hex"}, samples);
    $readmemh({folder, "expect.hex"}, segments);
    $readmemh({folder, "pixels.hex"}, pixels);

    // Stream tables and the run length
    for (stream = 0; stream < 3; stream++) begin
      burst_first[stream] = 0;
      while (int'(bursts[burst_first[stream]][103:96]) < stream) begin
        burst_first[stream]++;
      end
      burst_at[stream] = burst_first[stream];
    end
    index = 0;
    while (int'(commands[index][127:120]) != OP_END) begin
      index++;
      if (index == COMMAND_DEPTH) begin
        $display("BENCH FAIL no commands for test %s", test);
        $error("no end command in %scommands.hex", folder);
        $finish;
      end
    end
    end_cycle = int'(commands[index][159:128]);
    loaded = 1'b1;

    // Power-on reset at the minimum length, released between edges
    @(tick);
    while (vcycle < RESET_CYCLES) @(tick);
    #2.0 rst_n = 1'b1;

    index = 0;
    while (1) begin
      command = commands[index];
      if (int'(command[159:128]) < vcycle) begin
        fail($sformatf("command %0d is due in cycle %0d but the previous one ran until %0d",
                       index, int'(command[159:128]), vcycle));
      end
      while (vcycle < int'(command[159:128])) @(tick);
      #2.0;
      if (int'(command[127:120]) == OP_END) begin
        break;
      end
      run_command(command);
      index++;
    end
    finish_run();
  end

  // Watchdog
  initial begin
    wait (loaded);
    #((real'(end_cycle) + 4000.0) * VIDEO_PERIOD);
    $display("ERROR watchdog: cycle %0d reached without the end of test %s", vcycle, test);
    $display("BENCH FAIL watchdog");
    $error("watchdog");
    $finish;
  end

  // Output checker
  int segment_at = 0;
  int checked = 0;
  logic [9:0] y_sample = '0;
  logic valid_sample = 1'b0;
  int cycle_sample = 0;
  logic [19:0] even_got = '0;
  logic [19:0] even_expected = '0;

  always @(posedge clk_vid_out) begin
    #5.0;
    y_sample = vout_data;
    valid_sample = vout_ctl;
    cycle_sample = vcycle;
    if (loaded && vcycle >= CHECK_FROM) begin
      if ($realtime - 5.0 - last_video_rise > 3.0) begin
        fail($sformatf("clk_vid_out rises %0.2f ns after clk_vid_in", $realtime - 5.0 - last_video_rise));
      end
    end
  end

  always @(negedge clk_vid_out) begin
    #5.0;
    if (loaded && !finished && cycle_sample >= CHECK_FROM) begin
      check_output(cycle_sample, valid_sample, y_sample, vout_data, vout_ctl);
    end
  end

  function automatic string show(input logic valid, input logic [9:0] y, input logic [9:0] c, input logic fs);
    return $sformatf("valid %b Y %0d C %0d start %b", valid, y, c, fs);
  endfunction

  task automatic check_output(input int cycle, input logic valid, input logic [9:0] y, input logic [9:0] c,
                              input logic fs);
    logic [95:0] segment;
    int start;
    int length;
    int kind;
    int offset;
    logic marker;
    logic [19:0] expected;
    logic [19:0] got;
    bit pair_end;

    checked++;
    if ($isunknown({valid, y, c, fs})) begin
      fail($sformatf("cycle %0d: unknown output %s", cycle, show(valid, y, c, fs)));
    end

    while (1) begin
      segment = segments[segment_at];
      if (cycle < int'(segment[95:64]) + int'(segment[63:48]) || segment[95:64] == 32'hFFFFFFFF) begin
        break;
      end
      segment_at++;
    end
    start = int'(segment[95:64]);
    length = int'(segment[63:48]);
    kind = int'(segment[47:40]);

    if (segment[95:64] == 32'hFFFFFFFF || cycle < start) begin
      if (valid !== 1'b0 || y !== 10'd0 || c !== 10'd0 || fs !== 1'b0) begin
        fail($sformatf("cycle %0d: expected no pixel, got %s", cycle, show(valid, y, c, fs)));
      end
      return;
    end
    if (kind == KIND_FREE) begin
      return;
    end

    offset = cycle - start;
    marker = segment[32] && offset == 0;
    expected = pixels[int'(segment[31:0]) + offset];
    got = {y, c};
    pair_end = ((offset + int'(segment[33])) % 2) == 1;

    if (valid !== 1'b1 || fs !== marker) begin
      fail($sformatf("cycle %0d: pixel %0d of the line at %0d expected valid 1 start %b, got %s",
                     cycle, offset, start, marker, show(valid, y, c, fs)));
      return;
    end
    case (kind)
      KIND_EXACT: begin
        if (got !== expected) begin
          fail($sformatf("cycle %0d: pixel %0d of the line at %0d expected Y %0d C %0d, got Y %0d C %0d",
                         cycle, offset, start, expected[19:10], expected[9:0], y, c));
        end
      end
      KIND_BLACK: begin
        if (got !== {BLACK_Y, BLACK_C}) begin
          fail($sformatf("cycle %0d: pixel %0d of the line at %0d expected black, got Y %0d C %0d",
                         cycle, offset, start, y, c));
        end
      end
      KIND_BLACK_OR_EXACT: begin
        if (!pair_end) begin
          even_got = got;
          even_expected = expected;
        end
        else if (!({even_got, got} === {even_expected, expected} ||
                   {even_got, got} === {BLACK_Y, BLACK_C, BLACK_Y, BLACK_C})) begin
          fail($sformatf("cycle %0d: pair ending at pixel %0d of the line at %0d is neither black nor Y %0d C %0d, Y %0d C %0d; got Y %0d C %0d, Y %0d C %0d",
                         cycle, offset, start, even_expected[19:10], even_expected[9:0], expected[19:10],
                         expected[9:0], even_got[19:10], even_got[9:0], y, c));
        end
      end
      default: begin
      end
    endcase
  endtask

  // Verdict
  task automatic finish_run();
    int expected_checks;
    finished = 1'b1;
    expected_checks = end_cycle - CHECK_FROM;
    if (checked < expected_checks - 2) begin
      fail($sformatf("only %0d output cycles were checked out of %0d; clk_vid_out does not run",
                     checked, expected_checks));
    end
    if (errors == 0) begin
      $display("test %s: %0d output cycles checked", test, checked);
      $display("BENCH PASS");
    end
    else begin
      $display("test %s: %0d errors in %0d output cycles, the last in cycle %0d", test, errors, checked,
               last_error_cycle);
      $display("BENCH FAIL %s", test);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

endmodule
