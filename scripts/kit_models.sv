// Simulation models of kit cells that Liberty cannot describe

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
