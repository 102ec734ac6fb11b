// Fetch crossbar of one frame: routes read data into the row word caches.
// The fill bits and row RAMs of each C0 cycle follow the read down two stages, and
// in C2 each row takes the read-data register of its RAM into the cache entries
// that were filled. Merged requests fill entries of two rows from one read.
module fetch_crossbar (
    input  wire         clk,
    input  wire         clk_compensated,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [5:0]   fill,
    input  wire [17:0]  request_ram,
    input  wire [359:0] read_data,

    output wire [119:0] cache_a,
    output wire [119:0] cache_b,
    output wire [119:0] cache_s
);

    reg  [5:0]  fill_c1;
    reg  [5:0]  fill_c2;
    wire [59:0] row_data [0:2];
    wire [59:0] entry_data [0:5];

    // Rows a and b and their entries serve compensated rows only, so they
    // are clocked from the compensated branch.
    localparam [2:0] ROW_COMPENSATED = 3'b011;

    // Fill control for C1 and C2
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_c1 <= 6'd0;
            fill_c2 <= 6'd0;
        end else begin
            fill_c1 <= fill;
            fill_c2 <= fill_c1;
        end
    end

    genvar row;
    generate
        for (row = 0; row < 3; row = row + 1) begin : g_row
            wire       c1_clk;
            wire       c2_clk;
            reg  [5:0] ram_c1;
            reg  [5:0] ram_c2;

            wire       row_clk = ROW_COMPENSATED[row] ? clk_compensated : clk;

            clock_gate u_c1_gate (
                .clk         (row_clk),
                .enable      (fill[2*row] | fill[2*row+1]),
                .test_enable (scan_en),
                .gated_clk   (c1_clk)
            );

            always @(posedge c1_clk) begin
                ram_c1 <= request_ram[6*row+5:6*row];
            end

            clock_gate u_c2_gate (
                .clk         (row_clk),
                .enable      (fill_c1[2*row] | fill_c1[2*row+1]),
                .test_enable (scan_en),
                .gated_clk   (c2_clk)
            );

            always @(posedge c2_clk) begin
                ram_c2 <= ram_c1;
            end

            // Read data of the row's RAM
            assign row_data[row] =
                ({60{ram_c2[0]}} & read_data[59:0]) |
                ({60{ram_c2[1]}} & read_data[119:60]) |
                ({60{ram_c2[2]}} & read_data[179:120]) |
                ({60{ram_c2[3]}} & read_data[239:180]) |
                ({60{ram_c2[4]}} & read_data[299:240]) |
                ({60{ram_c2[5]}} & read_data[359:300]);
        end
    endgenerate

    // Cache entries, even word then odd word of each row
    genvar entry;
    generate
        for (entry = 0; entry < 6; entry = entry + 1) begin : g_entry
            wire        entry_clk;
            reg  [59:0] word;

            wire        branch_clk = ROW_COMPENSATED[entry / 2] ? clk_compensated : clk;

            clock_gate u_entry_gate (
                .clk         (branch_clk),
                .enable      (fill_c2[entry]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= row_data[entry / 2];
            end

            assign entry_data[entry] = word;
        end
    endgenerate

    assign cache_a = {entry_data[1], entry_data[0]};
    assign cache_b = {entry_data[3], entry_data[2]};
    assign cache_s = {entry_data[5], entry_data[4]};

endmodule
