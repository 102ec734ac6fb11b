// SPI mode-0 slave for 24-bit transfers: R/W bit, 7-bit address, 16-bit data.
// The shift logic is cleared asynchronously while spi_cs_n is high and takes
// no other reset, so the first transfer after a reset is received whole.
// A read latches the register at the eighth rising edge and shifts it out
// after the falling edges 8 to 23, and a write is applied at the 24th.
module spi_slave (
    input  wire        clk,
    input  wire        cs_n,
    input  wire        mosi,
    input  wire        test_mode,
    input  wire        test_rst_n,
    output wire        miso,

    output wire [6:0]  read_address,
    input  wire [15:0] read_data,
    output wire        write_strobe,
    output wire [6:0]  write_address,
    output wire [15:0] write_data,
    output wire        status_request
);

    reg  [4:0]  bit_count;
    reg  [14:0] shift_in;
    reg  [7:0]  command;
    reg  [15:0] read_shift;
    reg         miso_bit;
    wire        selected;
    wire        clear_n;
    wire        read_window;

    // The pin reset stands in for chip select in test mode, so shifting never
    // clears these flops. The select is a kit mux, so that no consensus term
    // carries rst_n into the clear in functional mode.
    assign selected = ~cs_n;

    sg13g2_mux2_1 u_clear_mux (
        .A0 (selected),
        .A1 (test_rst_n),
        .S  (test_mode),
        .X  (clear_n)
    );

    // Bit counter and input shift
    always @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            bit_count <= 5'd0;
        end else if (bit_count != 5'd24) begin
            bit_count <= bit_count + 5'd1;
        end
    end

    always @(posedge clk) begin
        shift_in <= {shift_in[13:0], mosi};
        if (bit_count == 5'd7) begin
            command <= {shift_in[6:0], mosi};
        end
    end

    // Register access
    assign read_address   = {shift_in[5:0], mosi};
    assign write_strobe   = (bit_count == 5'd23) & command[7];
    assign write_address  = command[6:0];
    assign write_data     = {shift_in, mosi};
    assign status_request = (bit_count == 5'd2);

    // Read data out
    always @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            read_shift <= 16'd0;
        end else if (bit_count == 5'd7) begin
            read_shift <= shift_in[6] ? 16'd0 : read_data;
        end else begin
            read_shift <= {read_shift[14:0], 1'b0};
        end
    end

    assign read_window = (bit_count >= 5'd8) & (bit_count <= 5'd23);

    always @(negedge clk or negedge clear_n) begin
        if (!clear_n) begin
            miso_bit <= 1'b0;
        end else begin
            miso_bit <= read_window & read_shift[15];
        end
    end

    // Held low while deselected, also before the first clear has been seen
    assign miso = miso_bit & ~cs_n;

endmodule
