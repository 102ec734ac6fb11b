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

    // In test mode the pin reset goes straight through, so a 0 shifted into
    // these flops never resets a chain.
    assign rst_n_out = test_mode ? rst_n_async : stage_2;

endmodule
