// Two-flop synchronizer for a level or Gray-coded bus
module sync_2ff #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage_1;
    reg [WIDTH-1:0] stage_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_1 <= {WIDTH{1'b0}};
            stage_2 <= {WIDTH{1'b0}};
        end else begin
            stage_1 <= d;
            stage_2 <= stage_1;
        end
    end

    assign q = stage_2;

endmodule
