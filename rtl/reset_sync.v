// Reset synchronizer: asserted at once, released on the second edge of clk
module reset_sync (
    input  wire clk,
    input  wire rst_n_async,
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage_1;
    reg stage_2;

    always @(posedge clk or negedge rst_n_async) begin
        if (!rst_n_async) begin
            stage_1 <= 1'b0;
            stage_2 <= 1'b0;
        end else begin
            stage_1 <= 1'b1;
            stage_2 <= stage_1;
        end
    end

    // Test bypass
    // In test mode the pin reset goes straight through, so a 0 shifted into
    // these flops never resets a chain. The select is a kit mux, because a
    // mux built from gates carries the consensus term rst_n_async & stage_2,
    // and through it the raw reset would reach every register of the domain
    // in functional mode too.
    sg13g2_mux2_1 u_bypass (
        .A0 (stage_2),
        .A1 (rst_n_async),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule
