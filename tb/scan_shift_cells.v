// Clock gate of the kit for two-state simulation of the layout netlist.
// The cell models written from the Liberty have no clock gate, because the
// Liberty gives it as a gating cell without a function. The enable latch is
// open while CLK is low.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @(*) begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
