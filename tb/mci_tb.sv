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
  localparam int OP_RANGE = 8;

  localparam int KIND_EXACT = 1;
  localparam int KIND_BLACK_OR_EXACT = 2;
  localparam int KIND_LOOSE = 3;
  localparam int KIND_BLACK = 4;
  localparam int KIND_FREE = 5;
  localparam int KIND_CHOICE = 6;

  localparam logic [9:0] BLACK_Y = 10'd64;
  localparam logic [9:0] BLACK_C = 10'd512;
  localparam logic [9:0] SAMPLE_MIN = 10'd4;
  localparam logic [9:0] SAMPLE_MAX = 10'd1019;

  localparam real VIDEO_PERIOD = 20.0;
  localparam real SPI_HALF = 40.0;
  localparam int CHECK_FROM = 16;
  localparam int RESET_CYCLES = 8;

  // Pins
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic clk_spi = 1'b0;
  logic spi_cs_n = 1'b0;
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

  string cases = "tests/cases/";
  string test = "workload";
  string then_test = "";
  string failed_tests = "";
  real core_period = 9.615;
  int errors = 0;
  int case_errors = 0;
  int case_number = 0;
  int reported = 0;
  int report_limit = 16;
  bit show_reads = 1'b0;
  int last_error_cycle = -1;
  int end_cycle = 0;
  bit loaded = 1'b0;
  bit finished = 1'b0;

  task automatic fail(input string message);
    errors++;
    case_errors++;
    last_error_cycle = vcycle;
    if (reported < report_limit) begin
      reported++;
      $display("[%0t] ERROR %s", $time, message);
    end
  endtask

  // Flops may start at random values, and an asynchronous clear acts only on
  // its edge in simulation, so rst_n falls and spi_cs_n rises just after time 0.
  initial begin
    #1.0;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
  end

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
      OP_READ, OP_RANGE: begin
        spi_transfer(24, {1'b0, address, 16'h0000}, got);
        if (show_reads) begin
          $display("READ cycle %0d register 0x%02h value 0x%04h (%0d)", int'(command[159:128]), address, got, got);
        end
        if (op == OP_RANGE) begin
          if ($isunknown(got) || (got & mask) < expect_value || (got & mask) > alternative) begin
            fail($sformatf("register 0x%02h read %0d, expected %0d to %0d", address, got & mask, expect_value,
                           alternative));
          end
        end
        else if ((got & mask) !== (expect_value & mask) && (got & mask) !== (alternative & mask)) begin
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

  // Case files, loaded before video cycle 0 of the case
  task automatic load_case(input string name);
    string folder;
    int index;
    int stream;
    test = name;
    folder = {cases, name, "/"};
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

    clear_checker();
    reported = 0;
    case_errors = 0;
    case_number++;
    finished = 1'b0;
    loaded = 1'b1;
    fork
      watch(case_number, end_cycle);
    join_none
  endtask

  task automatic run_case();
    logic [159:0] command;
    int index;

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
    close_case();
  endtask

  // Power-on again for a second case. Driving and checking stop at the first
  // case's end, and rst_n falls 9 ns before the new cycle 0, as it does at 1 ns.
  task automatic restart();
    loaded = 1'b0;
    @(tick);
    #(VIDEO_PERIOD - 9.0);
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    clk_spi = 1'b0;
    vin_prev = '0;
    vin_prev_ctl = 1'b0;
    vin_next = '0;
    vin_next_ctl = 1'b0;
    vin_vec = '0;
    vin_vec_ctl = 1'b0;
    vcycle = -1;
  endtask

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("then=%s", then_test));
    void'($value$plusargs("report_limit=%d", report_limit));
    show_reads = $test$plusargs("show_reads");

    load_case(name);
    run_case();

    // Later cases, separated by commas
    while (then_test != "") begin
      int comma;
      comma = then_test.len();
      for (int i = 0; i < then_test.len(); i++) begin
        if (then_test[i] == ",") begin
          comma = i;
          break;
        end
      end
      name = then_test.substr(0, comma - 1);
      then_test = (comma < then_test.len()) ? then_test.substr(comma + 1, then_test.len() - 1) : "";
      restart();
      load_case(name);
      run_case();
    end
    finish_run();
  end

  // Watchdog of one case
  task automatic watch(input int number, input int cycles);
    #((real'(cycles) + 4000.0) * VIDEO_PERIOD);
    if (case_number == number && !finished) begin
      $display("ERROR watchdog: cycle %0d reached without the end of test %s", vcycle, test);
      $display("BENCH FAIL watchdog");
      $error("watchdog");
      $finish;
    end
  endtask

  // Output checker. Walker 0 follows the main segment list, walkers 1 and 2 the
  // two alternatives of the choice segment in force.
  int segment_at [0:2];
  int checked = 0;
  logic [9:0] y_sample = '0;
  logic valid_sample = 1'b0;
  int cycle_sample = 0;
  logic [19:0] even_got [0:2];
  logic [19:0] even_expected [0:2];
  int choice_start = -1;
  bit choice_alive [1:2];
  string choice_error [1:2];

  task automatic clear_checker();
    segment_at[0] = 0;
    checked = 0;
    cycle_sample = -1;
    choice_start = -1;
  endtask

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

  function automatic logic [95:0] locate(input int walker, input int cycle);
    logic [95:0] segment;
    while (1) begin
      segment = segments[segment_at[walker]];
      if (cycle < int'(segment[95:64]) + int'(segment[63:48]) || segment[95:64] == 32'hFFFFFFFF) begin
        break;
      end
      segment_at[walker]++;
    end
    return segment;
  endfunction

  // The mismatch of one output cycle against one segment, or an empty string
  function automatic string judge(input int walker, input logic [95:0] segment, input int cycle,
                                  input logic valid, input logic [9:0] y, input logic [9:0] c, input logic fs);
    int start;
    int kind;
    int offset;
    logic marker;
    logic [19:0] expected;
    logic [19:0] got;
    bit pair_end;

    start = int'(segment[95:64]);
    kind = int'(segment[47:40]);
    if (segment[95:64] == 32'hFFFFFFFF || cycle < start) begin
      if (valid !== 1'b0 || y !== 10'd0 || c !== 10'd0 || fs !== 1'b0) begin
        return $sformatf("cycle %0d: expected no pixel, got %s", cycle, show(valid, y, c, fs));
      end
      return "";
    end
    if (kind == KIND_FREE) begin
      return "";
    end

    offset = cycle - start;
    marker = segment[32] && offset == 0;
    expected = pixels[int'(segment[31:0]) + offset];
    got = {y, c};
    pair_end = ((offset + int'(segment[33])) % 2) == 1;

    if (valid !== 1'b1 || fs !== marker) begin
      return $sformatf("cycle %0d: pixel %0d of the line at %0d expected valid 1 start %b, got %s",
                       cycle, offset, start, marker, show(valid, y, c, fs));
    end
    case (kind)
      KIND_EXACT: begin
        if (got !== expected) begin
          return $sformatf("cycle %0d: pixel %0d of the line at %0d expected Y %0d C %0d, got Y %0d C %0d",
                           cycle, offset, start, expected[19:10], expected[9:0], y, c);
        end
      end
      KIND_BLACK: begin
        if (got !== {BLACK_Y, BLACK_C}) begin
          return $sformatf("cycle %0d: pixel %0d of the line at %0d expected black, got Y %0d C %0d",
                           cycle, offset, start, y, c);
        end
      end
      KIND_BLACK_OR_EXACT: begin
        if (!pair_end) begin
          even_got[walker] = got;
          even_expected[walker] = expected;
        end
        else if (!({even_got[walker], got} === {even_expected[walker], expected} ||
                   {even_got[walker], got} === {BLACK_Y, BLACK_C, BLACK_Y, BLACK_C})) begin
          return $sformatf("cycle %0d: pair ending at pixel %0d of the line at %0d is neither black nor Y %0d C %0d, Y %0d C %0d; got Y %0d C %0d, Y %0d C %0d",
                           cycle, offset, start, even_expected[walker][19:10], even_expected[walker][9:0],
                           expected[19:10], expected[9:0], even_got[walker][19:10], even_got[walker][9:0], y, c);
        end
      end
      default: begin
      end
    endcase
    return "";
  endfunction

  // Either alternative may hold over the whole window, and the run fails once
  // both have missed. Alternative 2 starts after the closing entry of alternative 1.
  task automatic check_choice(input logic [95:0] segment, input int cycle, input logic valid,
                              input logic [9:0] y, input logic [9:0] c, input logic fs);
    string message;
    if (int'(segment[95:64]) != choice_start) begin
      choice_start = int'(segment[95:64]);
      segment_at[1] = int'(segment[31:0]);
      segment_at[2] = segment_at[1];
      while (segments[segment_at[2]][95:64] != 32'hFFFFFFFF) begin
        segment_at[2]++;
      end
      segment_at[2]++;
      choice_alive[1] = 1'b1;
      choice_alive[2] = 1'b1;
    end
    if (!choice_alive[1] && !choice_alive[2]) begin
      return;
    end
    for (int walker = 1; walker <= 2; walker++) begin
      if (choice_alive[walker]) begin
        message = judge(walker, locate(walker, cycle), cycle, valid, y, c, fs);
        if (message != "") begin
          choice_alive[walker] = 1'b0;
          choice_error[walker] = message;
        end
      end
    end
    if (!choice_alive[1] && !choice_alive[2]) begin
      fail($sformatf("cycle %0d: neither outcome of the window from %0d holds; first: %s; second: %s",
                     cycle, choice_start, choice_error[1], choice_error[2]));
    end
  endtask

  task automatic check_output(input int cycle, input logic valid, input logic [9:0] y, input logic [9:0] c,
                              input logic fs);
    logic [95:0] segment;
    string message;

    checked++;
    if ($isunknown({valid, y, c, fs})) begin
      fail($sformatf("cycle %0d: unknown output %s", cycle, show(valid, y, c, fs)));
    end

    // Codes 0 to 3 and 1020 to 1023 are never sent with valid high, whatever
    // the segment, so samples that the model leaves unchecked are held too.
    if (valid === 1'b1 && (y < SAMPLE_MIN || y > SAMPLE_MAX || c < SAMPLE_MIN || c > SAMPLE_MAX)) begin
      fail($sformatf("cycle %0d: reserved code sent, %s", cycle, show(valid, y, c, fs)));
    end

    segment = locate(0, cycle);
    if (segment[95:64] != 32'hFFFFFFFF && cycle >= int'(segment[95:64]) && int'(segment[47:40]) == KIND_CHOICE) begin
      check_choice(segment, cycle, valid, y, c, fs);
      return;
    end
    message = judge(0, segment, cycle, valid, y, c, fs);
    if (message != "") begin
      fail(message);
    end
  endtask

  // Verdict
  task automatic close_case();
    int expected_checks;
    finished = 1'b1;
    expected_checks = end_cycle - CHECK_FROM;
    if (checked < expected_checks - 2) begin
      fail($sformatf("only %0d output cycles were checked out of %0d; clk_vid_out does not run",
                     checked, expected_checks));
    end
    if (case_errors == 0) begin
      $display("test %s: %0d output cycles checked", test, checked);
    end
    else begin
      $display("test %s: %0d errors in %0d output cycles, the last in cycle %0d", test, case_errors, checked,
               last_error_cycle);
      failed_tests = {failed_tests, " ", test};
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL%s", failed_tests);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

endmodule
