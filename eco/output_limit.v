// Low three bits of one output sample limited to 4..1019
module output_limit (
    input  wire [9:0] sample,
    output wire [2:0] low_bits
);

    wire below;
    wire above;

    assign below = ~|sample[9:2];
    assign above = &sample[9:2];
    assign low_bits = below ? 3'b100 : above ? 3'b011 : sample[2:0];

endmodule
