// Receiver of the block vector stream.
// We pair bytes into 16-bit vectors, high byte first from each frame marker,
// saturate the components to +/-256 half pixels and +/-8 half lines, and push
// them into the vector FIFO behind a frame-start word that carries the phase
// of the frame. The bytes take one register stage more than the source
// streams, so a vector marker in the cycle of the leading frame start already
// sees the mode and phase of the new frame.
module vector_rx (
    input  wire        clk,
    input  wire        clk_vector,
    input  wire        rst_n,

    input  wire        byte_valid,
    input  wire        byte_marker,
    input  wire [3:0]  byte_high,
    input  wire [3:0]  byte_low,

    output wire        marker,
    input  wire        frame_accept,
    input  wire        vector_used,
    input  wire [6:0]  phase,

    input  wire        fifo_full,
    output wire        fifo_push,
    output wire [17:0] fifo_data,
    output wire        overflow
);

    reg                valid_delayed;
    reg                marker_delayed;
    reg  [7:0]         byte_delayed;

    reg                receiving;
    reg                high_held;
    reg  [7:0]         high_byte;
    reg  [15:0]        vector;

    reg                control_push;
    reg                vector_push;

    wire               take_byte;
    wire               low_byte;
    wire signed [10:0] horizontal;
    wire signed [4:0]  vertical;
    wire        [10:0] horizontal_limited;
    wire        [4:0]  vertical_limited;

    // Extra stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_delayed  <= 1'b0;
            marker_delayed <= 1'b0;
            byte_delayed   <= 8'd0;
        end else begin
            valid_delayed  <= byte_valid;
            marker_delayed <= byte_valid & byte_marker;
            byte_delayed   <= {byte_high, byte_low};
        end
    end

    assign marker = marker_delayed;

    // Byte pairing
    assign take_byte = frame_accept | (valid_delayed & ~marker_delayed & receiving & vector_used);
    assign low_byte  = ~frame_accept & high_held;

    // Saturation
    assign horizontal = {high_byte, byte_delayed[7:5]};
    assign vertical   = byte_delayed[4:0];

    assign horizontal_limited = (horizontal > 11'sd256) ? 11'd256 : ((horizontal < -11'sd256) ? 11'h700 : horizontal);
    assign vertical_limited   = (vertical > 5'sd8) ? 5'd8 : ((vertical < -5'sd8) ? 5'h18 : vertical);

    always @(posedge clk_vector or negedge rst_n) begin
        if (!rst_n) begin
            receiving <= 1'b0;
            high_held <= 1'b0;
            high_byte <= 8'd0;
            vector    <= 16'd0;
        end else begin
            if (frame_accept) begin
                receiving <= 1'b1;
            end else if (marker_delayed | ~vector_used) begin
                receiving <= 1'b0;
            end
            if (take_byte) begin
                high_held <= ~low_byte;
            end
            if (take_byte & ~low_byte) begin
                high_byte <= byte_delayed;
            end
            if (take_byte & low_byte) begin
                vector <= {horizontal_limited, vertical_limited};
            end
        end
    end

    // FIFO push, ungated
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_push <= 1'b0;
            vector_push  <= 1'b0;
        end else begin
            control_push <= frame_accept;
            vector_push  <= take_byte & low_byte;
        end
    end

    assign fifo_push = control_push | vector_push;
    assign fifo_data = control_push ? {2'b10, 9'd0, phase} : {2'b00, vector};
    assign overflow  = fifo_push & fifo_full;

endmodule
