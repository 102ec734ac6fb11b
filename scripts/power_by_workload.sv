// Simulation models for the power runs on the final netlist

// The kit's integrated clock gate. Its Liberty has no function that cell
// models can be built from, so the latch and AND are written out here.
module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule

// RAM enable counter
// Each RAM reports a rising A_CLK edge with A_MEN high to the simulator's
// main, which counts only inside the run's window.
module ram_enable_monitor (
    input logic clk,
    input logic enable
);

  import "DPI-C" function void ram_register(input string path);
  import "DPI-C" function void ram_enabled(input string path);

  string path;

  initial begin
    path = $sformatf("%m");
    ram_register(path);
  end

  always @(posedge clk) begin
    if (enable) ram_enabled(path);
  end

endmodule

bind RM_IHPSG13_1P_1024x64_c2_bm_bist ram_enable_monitor u_enable_monitor (.clk(A_CLK), .enable(A_MEN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist ram_enable_monitor u_enable_monitor (.clk(A_CLK), .enable(A_MEN));
