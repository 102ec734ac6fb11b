// DDR capture beside the pads, both halves re-timed to the rising edge
module ddr_in #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] pin,
    output reg  [WIDTH-1:0] rise_data,
    output reg  [WIDTH-1:0] fall_data
);

    reg [WIDTH-1:0] rise_capture;
    reg [WIDTH-1:0] fall_capture;

    // Edge capture
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rise_capture <= {WIDTH{1'b0}};
        end else begin
            rise_capture <= pin;
        end
    end

    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fall_capture <= {WIDTH{1'b0}};
        end else begin
            fall_capture <= pin;
        end
    end

    // Both halves of one cycle leave together on the next rising edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rise_data <= {WIDTH{1'b0}};
            fall_data <= {WIDTH{1'b0}};
        end else begin
            rise_data <= rise_capture;
            fall_data <= fall_capture;
        end
    end

endmodule
