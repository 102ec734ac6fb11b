// Static clock select, one kit mux so that timing sees a fixed cell
module clock_mux (
    input  wire clk_0,
    input  wire clk_1,
    input  wire select,
    output wire clk
);

    sg13g2_mux2_2 u_cell (
        .A0 (clk_0),
        .A1 (clk_1),
        .S  (select),
        .X  (clk)
    );

endmodule
