// SPI register file. Each writable register sits behind its own clock gate,
// opened by a write to its address at the 24th rising edge of clk_spi. The
// gates are also open during reset, so that the registers see the first edges
// of clk_spi while their reset is still asserted.
module reg_file (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        write_strobe,
    input  wire [6:0]  write_address,
    input  wire [15:0] write_data,
    input  wire [6:0]  read_address,
    output reg  [15:0] read_data,

    input  wire [6:0]  status,
    input  wire [15:0] line_cycles,
    input  wire [7:0]  fetch_latency,
    input  wire [15:0] frame_count,

    output reg  [1:0]  mode,
    output reg         soft_reset_core,
    output reg         soft_reset_video,
    output reg  [6:0]  phase,
    output reg  [7:0]  width,
    output reg  [3:0]  height,
    output reg  [15:0] out_delay,
    output reg  [15:0] out_line_period,
    output reg         settings_toggle,
    output wire        status_clear
);

    localparam [6:0] ADDRESS_ID              = 7'h00;
    localparam [6:0] ADDRESS_CTRL            = 7'h01;
    localparam [6:0] ADDRESS_PHASE           = 7'h02;
    localparam [6:0] ADDRESS_WIDTH           = 7'h03;
    localparam [6:0] ADDRESS_HEIGHT          = 7'h04;
    localparam [6:0] ADDRESS_OUT_DELAY       = 7'h05;
    localparam [6:0] ADDRESS_OUT_LINE_PERIOD = 7'h06;
    localparam [6:0] ADDRESS_STATUS          = 7'h07;
    localparam [6:0] ADDRESS_LINE_CYCLES     = 7'h08;
    localparam [6:0] ADDRESS_FETCH_LATENCY   = 7'h09;
    localparam [6:0] ADDRESS_FRAME_COUNT     = 7'h0A;

    localparam [15:0] CHIP_ID = 16'h4D43;

    wire write_ctrl;
    wire write_phase;
    wire write_width;
    wire write_height;
    wire write_delay;
    wire write_period;
    wire write_settings;
    wire clk_ctrl;
    wire clk_phase;
    wire clk_width;
    wire clk_height;
    wire clk_delay;
    wire clk_period;

    // Write decode
    assign write_ctrl     = write_strobe & (write_address == ADDRESS_CTRL);
    assign write_phase    = write_strobe & (write_address == ADDRESS_PHASE);
    assign write_width    = write_strobe & (write_address == ADDRESS_WIDTH);
    assign write_height   = write_strobe & (write_address == ADDRESS_HEIGHT);
    assign write_delay    = write_strobe & (write_address == ADDRESS_OUT_DELAY);
    assign write_period   = write_strobe & (write_address == ADDRESS_OUT_LINE_PERIOD);
    assign write_settings = write_ctrl | write_phase | write_width | write_height | write_delay | write_period;
    assign status_clear   = write_strobe & (write_address == ADDRESS_STATUS);

    // Register clock gates
    clock_gate u_gate_ctrl (
        .clk         (clk),
        .enable      (write_ctrl | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_ctrl)
    );

    clock_gate u_gate_phase (
        .clk         (clk),
        .enable      (write_phase | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_phase)
    );

    clock_gate u_gate_width (
        .clk         (clk),
        .enable      (write_width | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_width)
    );

    clock_gate u_gate_height (
        .clk         (clk),
        .enable      (write_height | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_height)
    );

    clock_gate u_gate_delay (
        .clk         (clk),
        .enable      (write_delay | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_delay)
    );

    clock_gate u_gate_period (
        .clk         (clk),
        .enable      (write_period | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_period)
    );

    // Registers
    always @(posedge clk_ctrl or negedge rst_n) begin
        if (!rst_n) begin
            mode             <= 2'd0;
            soft_reset_core  <= 1'b0;
            soft_reset_video <= 1'b0;
        end else begin
            mode             <= write_data[1:0];
            soft_reset_core  <= write_data[4];
            soft_reset_video <= write_data[5];
        end
    end

    always @(posedge clk_phase or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 7'd32;
        end else if (write_data[6:0] > 7'd64) begin
            phase <= 7'd64;
        end else begin
            phase <= write_data[6:0];
        end
    end

    always @(posedge clk_width or negedge rst_n) begin
        if (!rst_n) begin
            width <= 8'd160;
        end else begin
            width <= write_data[7:0];
        end
    end

    always @(posedge clk_height or negedge rst_n) begin
        if (!rst_n) begin
            height <= 4'd15;
        end else begin
            height <= write_data[3:0];
        end
    end

    always @(posedge clk_delay or negedge rst_n) begin
        if (!rst_n) begin
            out_delay <= 16'd8700;
        end else begin
            out_delay <= write_data;
        end
    end

    always @(posedge clk_period or negedge rst_n) begin
        if (!rst_n) begin
            out_line_period <= 16'd1333;
        end else begin
            out_line_period <= write_data;
        end
    end

    // Any write to a frame-timed register flips the toggle that qualifies
    // the settings in the core and video domains.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settings_toggle <= 1'b0;
        end else if (write_settings) begin
            settings_toggle <= ~settings_toggle;
        end
    end

    // Read mux
    always @(*) begin
        case (read_address)
            ADDRESS_ID:              read_data = CHIP_ID;
            ADDRESS_CTRL:            read_data = {10'd0, soft_reset_video, soft_reset_core, 2'd0, mode};
            ADDRESS_PHASE:           read_data = {9'd0, phase};
            ADDRESS_WIDTH:           read_data = {8'd0, width};
            ADDRESS_HEIGHT:          read_data = {12'd0, height};
            ADDRESS_OUT_DELAY:       read_data = out_delay;
            ADDRESS_OUT_LINE_PERIOD: read_data = out_line_period;
            ADDRESS_STATUS:          read_data = {9'd0, status};
            ADDRESS_LINE_CYCLES:     read_data = line_cycles;
            ADDRESS_FETCH_LATENCY:   read_data = {8'd0, fetch_latency};
            ADDRESS_FRAME_COUNT:     read_data = frame_count;
            default:                 read_data = 16'd0;
        endcase
    end

endmodule
