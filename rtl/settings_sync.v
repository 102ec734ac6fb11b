// Copy of register-file settings, qualified by a synchronized write toggle.
// The copy is also taken once after every reset of this domain, whatever the
// toggle's value, so a domain reset never leaves stale settings behind.
module settings_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             toggle,
    input  wire [WIDTH-1:0] held,
    output reg  [WIDTH-1:0] settings,
    output reg              load
);

    wire toggle_synced;
    reg  toggle_seen;
    reg  reload;
    wire take;
    wire copy_clk;

    sync_2ff u_sync_toggle (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (toggle),
        .q     (toggle_synced)
    );

    assign take = reload | (toggle_synced != toggle_seen);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load        <= 1'b0;
            toggle_seen <= 1'b0;
            reload      <= 1'b1;
        end else begin
            load        <= take;
            toggle_seen <= toggle_synced;
            reload      <= 1'b0;
        end
    end

    // Copy
    clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
            settings <= {WIDTH{1'b0}};
        end else begin
            settings <= held;
        end
    end

endmodule
