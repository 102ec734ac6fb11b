// Simulation models for the power runs on the final netlist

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
