// Status snapshot from a source domain into the SPI domain, and the STATUS
// clear back into it. SCK runs only during a transfer, so the SPI side asks
// for a snapshot at the third rising edge of every transfer. The source copies
// its live values into a held register and toggles the acknowledge, and we
// refresh the SPI copy from the held register once the acknowledge has been
// synchronized, which is by the seventh edge. A source held in soft reset never
// acknowledges, so while its soft-reset bit is set we read its reset value,
// which is zero for every flag and counter.
module status_sync #(
    parameter WIDTH = 8
) (
    input  wire             scan_en,

    input  wire             read_clk,
    input  wire             read_rst_n,
    input  wire             request,
    input  wire             clear,
    input  wire             soft_reset,
    output wire [WIDTH-1:0] value,

    input  wire             source_clk,
    input  wire             source_rst_n,
    input  wire [WIDTH-1:0] source_value,
    output reg              source_clear
);

    reg             request_toggle;
    reg             clear_toggle;
    wire            acknowledge_synced;
    reg             acknowledge_seen;
    reg [WIDTH-1:0] copy;

    wire            request_synced;
    wire            clear_synced;
    reg             request_seen;
    reg             clear_seen;
    reg [WIDTH-1:0] held;
    wire            copy_clk;
    wire            held_clk;

    // SPI side
    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            request_toggle   <= 1'b0;
            clear_toggle     <= 1'b0;
            acknowledge_seen <= 1'b0;
        end else begin
            if (request) begin
                request_toggle <= ~request_toggle;
            end
            if (clear) begin
                clear_toggle <= ~clear_toggle;
            end
            acknowledge_seen <= acknowledge_synced;
        end
    end

    clock_gate u_copy_gate (
        .clk         (read_clk),
        .enable      (acknowledge_synced != acknowledge_seen),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            copy <= {WIDTH{1'b0}};
        end else begin
            copy <= held;
        end
    end

    assign value = copy & ~{WIDTH{soft_reset}};

    sync_2ff u_sync_acknowledge (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (request_seen),
        .q     (acknowledge_synced)
    );

    // Source side
    sync_2ff #(
        .WIDTH (2)
    ) u_sync_request (
        .clk   (source_clk),
        .rst_n (source_rst_n),
        .d     ({clear_toggle, request_toggle}),
        .q     ({clear_synced, request_synced})
    );

    always @(posedge source_clk or negedge source_rst_n) begin
        if (!source_rst_n) begin
            request_seen <= 1'b0;
            clear_seen   <= 1'b0;
            source_clear <= 1'b0;
        end else begin
            request_seen <= request_synced;
            clear_seen   <= clear_synced;
            source_clear <= clear_synced != clear_seen;
        end
    end

    clock_gate u_held_gate (
        .clk         (source_clk),
        .enable      (request_synced != request_seen),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk or negedge source_rst_n) begin
        if (!source_rst_n) begin
            held <= {WIDTH{1'b0}};
        end else begin
            held <= source_value;
        end
    end

endmodule
