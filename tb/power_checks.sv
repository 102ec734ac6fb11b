// Power-mode checks of mci_chip, bound to the clock gate and RAM cells of the design
`timescale 1ns/1ps

package power_state;

  localparam int PATH_PREV = 0;
  localparam int PATH_NEXT = 1;
  localparam int PATH_VECTOR = 2;
  localparam int PATH_MIX = 3;
  localparam int PATH_BLEND = 4;  // join, blend and the compensated stages: convert mode only
  localparam logic [4:0] ALL_PATHS = 5'b11111;

  // Video cycles allowed for a root gate to close once its mode has taken effect
  localparam int CLOSE_CYCLES = 32;

  // Video cycles from a write or a reset release to the settings copies in
  // both domains, through two-flop synchronizers
  localparam int SETTINGS_CYCLES = 16;

  logic [4:0] allowed = ALL_PATHS;
  bit scan_window = 1'b0;
  bit scan_counting = 1'b0;
  bit in_reset = 1'b1;
  int vcycle = 0;
  int last_write = 0;  // video cycle of the last SPI write or reset release
  bit soft_reset_held = 1'b0;
  int failures = 0;

  // Line RAM reads at the last two clock edges, prev bank 0 to 5, next bank 6 to 11
  realtime edge_time [0:11];
  bit read_now [0:11];
  bit read_before [0:11];

  function automatic logic [4:0] paths_of(input logic [1:0] mode);
    case (mode)
      2'd1: return ALL_PATHS;
      2'd2: return 5'b01001;
      2'd3: return 5'b01010;
      default: return 5'b00000;
    endcase
  endfunction

  function automatic string path_name(input int path);
    case (path)
      PATH_PREV: return "previous-frame path";
      PATH_NEXT: return "next-frame path";
      PATH_VECTOR: return "vector path";
      PATH_MIX: return "mix path";
      default: return "join and blend branch";
    endcase
  endfunction

  function automatic bit has(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Line RAM number from an instance path, or -1
  function automatic int line_ram_of(input string text);
    for (int k = 0; k < 6; k++) begin
      if (has(text, $sformatf("u_prev_ram_%0d.", k))) begin
        return k;
      end
      if (has(text, $sformatf("u_next_ram_%0d.", k))) begin
        return 6 + k;
      end
    end
    return -1;
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("[%0t] ERROR power: cycle %0d: %s", $time, vcycle, message);
    $display("BENCH FAIL power");
    $error("power check");
  endfunction

endpackage

// Mode tracking from the pins
module power_modes (
    input logic rst_n,
    input logic clk_vid_in,
    input logic clk_spi,
    input logic spi_cs_n,
    input logic spi_mosi,
    input logic vin_prev_ctl,
    input logic vin_next_ctl,
    input logic vout_ctl,
    input int vcycle
);
  import power_state::*;

  localparam int WRITE_TO_FRAME = 16;
  localparam int TRAILING_WINDOW = 64;

  logic [1:0] target = 2'd0;
  bit soft_reset = 1'b0;
  int write_end = 0;
  int resolve_at = -1;
  int last_frame_start = -1000;
  int last_valid = -1;
  int delay_max = 8700;
  int period_max = 1333;
  logic [23:0] shift = '0;
  int bit_count = 0;
  bit reset_seen = 1'b0;
  logic prev_valid = 1'b0;
  logic next_valid = 1'b0;

  // Reset
  always @(negedge rst_n) begin
    in_reset = 1'b1;
    soft_reset_held = 1'b0;
    allowed = ALL_PATHS;
    target = 2'd0;
    soft_reset = 1'b0;
    resolve_at = -1;
    delay_max = 8700;
    period_max = 1333;
  end

  always @(posedge rst_n) begin
    in_reset = 1'b0;
    last_write = vcycle;
    write_end = vcycle;
    resolve_at = vcycle + CLOSE_CYCLES;
  end

  // Scan enable high during the power-on reset, where every gate must pass its clock
  initial begin
    wait (vcycle == 2);
    force mci_tb.scan_en = 1'b1;
    scan_window = 1'b1;
    wait (vcycle == 3);
    scan_counting = 1'b1;
    wait (vcycle == 6);
    scan_counting = 1'b0;
    #1.0;
    release mci_tb.scan_en;
    wait (vcycle == 7);
    scan_window = 1'b0;
  end

  // SPI writes at the 24th rising edge; a transfer that sees rst_n low may still count
  always @(posedge spi_cs_n) begin
    bit_count = 0;
    reset_seen = 1'b0;
  end

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  always @(posedge clk_spi) begin
    if (!spi_cs_n) begin
      shift = {shift[22:0], spi_mosi};
      bit_count++;
      if (bit_count == 24 && shift[23]) begin
        last_write = vcycle;
        take_write(shift[22:16], shift[15:0]);
      end
    end
  end

  task automatic take_write(input logic [6:0] address, input logic [15:0] data);
    if (address == 7'h05 && int'(data) > delay_max) begin
      delay_max = int'(data);
    end
    if (address == 7'h06 && int'(data) > period_max) begin
      period_max = int'(data);
    end
    if (address != 7'h01) begin
      return;
    end
    allowed = allowed | paths_of(data[1:0]);
    target = data[1:0];
    write_end = vcycle;
    resolve_at = -1;
    if (data[5:4] != 2'b00) begin
      allowed = ALL_PATHS;
      soft_reset = 1'b1;
    end
    else begin
      soft_reset = 1'b0;
    end
    soft_reset_held = soft_reset;
  endtask

  // Frame starts at the pins, valid on the rising edge and the marker on the falling one
  always @(posedge clk_vid_in) begin
    prev_valid = vin_prev_ctl;
    next_valid = vin_next_ctl;
    if (vout_ctl === 1'b1) begin
      last_valid = vcycle;
    end
    vcycle_step();
  end

  always @(negedge clk_vid_in) begin
    bit uses_stream;
    bit started;
    started = 1'b0;
    uses_stream = 1'b0;
    if (prev_valid && vin_prev_ctl) begin
      started = 1'b1;
      uses_stream = target != 2'd3;
    end
    if (next_valid && vin_next_ctl) begin
      started = 1'b1;
      uses_stream = uses_stream | (target != 2'd2);
    end
    if (started) begin
      // A write that comes between the leading and trailing starts of the streams in use
      // waits for the next frame
      if (uses_stream && !soft_reset && !in_reset && resolve_at < 0 &&
          vcycle >= write_end + WRITE_TO_FRAME && vcycle - last_frame_start > TRAILING_WINDOW) begin
        resolve_at = vcycle + CLOSE_CYCLES;
      end
      if (uses_stream) begin
        last_frame_start = vcycle;
      end
    end
  end

  task automatic vcycle_step();
    int quiet_from;
    power_state::vcycle = vcycle;

    // Idle takes effect at once when no output is left to send
    quiet_from = (last_valid > write_end) ? last_valid : write_end;
    if (target == 2'd0 && !soft_reset && !in_reset && resolve_at < 0 &&
        vcycle - quiet_from > ((delay_max > period_max) ? delay_max : period_max) + 64) begin
      resolve_at = vcycle + CLOSE_CYCLES;
    end

    if (resolve_at >= 0 && vcycle >= resolve_at) begin
      allowed = paths_of(target);
      resolve_at = -1;
    end
  endtask

endmodule

// Every clock gate: passes its clock while scan_en is high, and stays closed while its path is stopped
module gate_watch (
    input logic clk,
    input logic enable,
    input logic gated_clk
);
  import power_state::*;

  int path = -1;
  int capture_ram = -1;
  bit compensated = 1'b0;
  bit settings_copy = 1'b0;
  int clock_edges = 0;
  int gated_edges = 0;
  string name;

  initial begin
    name = $sformatf("%m");
    if (has(name, "u_gate_core_prev.") || has(name, "u_gate_video_prev.")) path = PATH_PREV;
    if (has(name, "u_gate_core_next.") || has(name, "u_gate_video_next.")) path = PATH_NEXT;
    if (has(name, "u_gate_core_vector.") || has(name, "u_gate_video_vector.")) path = PATH_VECTOR;
    if (has(name, "u_gate_core_mix.") || has(name, "u_gate_video_output.")) path = PATH_MIX;
    if (has(name, "u_mix_convert_gate.") || has(name, "u_join.") || has(name, "u_blend.")) path = PATH_BLEND;
    if (has(name, "_extract.u_a_gate.") || has(name, "_extract.u_b_gate.") ||
        has(name, "_interp.u_a_gate.") || has(name, "_interp.u_b_gate.")) compensated = 1'b1;
    if (has(name, "u_capture_gate.")) capture_ram = line_ram_of(name);
    if (has(name, "u_video_settings.u_copy_gate.") || has(name, "u_core_mode.u_copy_gate.")) settings_copy = 1'b1;
  end

  always @(posedge clk) begin
    if (scan_counting) clock_edges++;
  end

  always @(posedge gated_clk) begin
    if (scan_counting) gated_edges++;
    if (!scan_window) begin
      if (path >= 0 && !allowed[path]) begin
        fail($sformatf("the %s is stopped but %s toggles", path_name(path), name));
      end
      if (capture_ram >= 0) begin
        check_capture();
      end
      // A settings copy is taken only after a write or a reset, and runs
      // while its domain is held in reset
      if (settings_copy && !in_reset && !soft_reset_held && vcycle - last_write > SETTINGS_CYCLES) begin
        fail($sformatf("%s opens %0d cycles after the last write or reset", name, vcycle - last_write));
      end
    end
  end

  // The motion-compensated stages' gates keep their enables low while only the
  // static rows run, so that their latches do not follow the valid bits
  always @(posedge enable) begin
    if (compensated && !scan_window && !allowed[PATH_BLEND]) begin
      fail($sformatf("%s is enabled while convert mode is not in force", name));
    end
  end

  // The read-data register of a line RAM is clocked only in the cycle after a read
  task automatic check_capture();
    bit read;
    read = (edge_time[capture_ram] == $realtime) ? read_before[capture_ram] : read_now[capture_ram];
    if (!read) begin
      fail($sformatf("%s opens in a cycle that follows no read of its RAM", name));
    end
  endtask

  always @(negedge scan_counting) begin
    if (clock_edges > 0 && gated_edges != clock_edges) begin
      fail($sformatf("%s passed %0d of %0d clock edges with scan_en high", name, gated_edges, clock_edges));
    end
  end

endmodule

// Every RAM: enabled only while its path runs
module ram_watch (
    input logic clk,
    input logic enable,
    input logic read
);
  import power_state::*;

  int path = -1;
  int line_ram = -1;
  string name;

  initial begin
    name = $sformatf("%m");
    line_ram = line_ram_of(name);
    if (has(name, "u_prev_ram_")) path = PATH_PREV;
    if (has(name, "u_next_ram_")) path = PATH_NEXT;
    if (has(name, "u_vec_ram_")) path = PATH_VECTOR;
  end

  always @(posedge clk) begin
    if (line_ram >= 0 && edge_time[line_ram] != $realtime) begin
      read_before[line_ram] = read_now[line_ram];
      read_now[line_ram] = enable & read;
      edge_time[line_ram] = $realtime;
    end
    if (enable === 1'b1 && !scan_window) begin
      if (path < 0) begin
        fail($sformatf("%s is enabled and belongs to no known path", name));
      end
      else if (in_reset) begin
        fail($sformatf("%s is enabled while rst_n is low", name));
      end
      else if (!allowed[path]) begin
        fail($sformatf("%s is enabled while the %s is stopped", name, path_name(path)));
      end
    end
  end

endmodule

bind mci_tb power_modes u_power_modes (
  .rst_n(rst_n),
  .clk_vid_in(clk_vid_in),
  .clk_spi(clk_spi),
  .spi_cs_n(spi_cs_n),
  .spi_mosi(spi_mosi),
  .vin_prev_ctl(vin_prev_ctl),
  .vin_next_ctl(vin_next_ctl),
  .vout_ctl(vout_ctl),
  .vcycle(vcycle)
);

bind sg13g2_slgcp_1 gate_watch u_gate_watch (
  .clk(CLK),
  .enable(GATE),
  .gated_clk(GCLK)
);

bind RM_IHPSG13_1P_1024x64_c2_bm_bist ram_watch u_ram_watch (
  .clk(A_CLK),
  .enable(A_MEN),
  .read(A_REN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist ram_watch u_ram_watch (
  .clk(A_CLK),
  .enable(A_MEN),
  .read(A_REN)
);
