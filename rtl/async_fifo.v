// Asynchronous FIFO with Gray-coded pointers and first-word fall-through.
// We write the storage on a clock gated by the push, or with WORD_GATES on a
// clock gate per word opened by a push into that word, and read it through a
// mux at the read pointer. Both resets must come
// from one source and be released on each side's own clock, so a reset of
// either side empties both sides before either side takes new data.
module async_fifo #(
    parameter WIDTH         = 8,
    parameter ADDRESS_WIDTH = 3,
    parameter WORD_GATES    = 0
) (
    input  wire                   scan_en,

    input  wire                   write_clk,
    input  wire                   write_rst_n,
    input  wire                   write_push,
    input  wire [WIDTH-1:0]       write_data,
    output wire                   write_full,
    output wire [ADDRESS_WIDTH:0] write_free,

    input  wire                   read_clk,
    input  wire                   read_rst_n,
    input  wire                   read_pop,
    output wire [WIDTH-1:0]       read_data,
    output wire                   read_empty,
    output wire [ADDRESS_WIDTH:0] read_level
);

    localparam                   DEPTH       = 1 << ADDRESS_WIDTH;
    localparam [ADDRESS_WIDTH:0] DEPTH_COUNT = DEPTH;

    /* verilator lint_off MULTIDRIVEN */
    reg  [WIDTH-1:0]       storage [0:DEPTH-1];
    /* verilator lint_on MULTIDRIVEN */

    reg  [ADDRESS_WIDTH:0] write_binary;
    reg  [ADDRESS_WIDTH:0] write_gray;
    wire [ADDRESS_WIDTH:0] write_binary_next;
    wire [ADDRESS_WIDTH:0] read_gray_synced;
    wire [ADDRESS_WIDTH:0] read_binary_synced;
    wire [ADDRESS_WIDTH:0] write_used;
    wire                   write_now;

    reg  [ADDRESS_WIDTH:0] read_binary;
    reg  [ADDRESS_WIDTH:0] read_gray;
    wire [ADDRESS_WIDTH:0] read_binary_next;
    wire [ADDRESS_WIDTH:0] write_gray_synced;
    wire [ADDRESS_WIDTH:0] write_binary_synced;
    wire                   read_now;

    genvar i;

    // Write side
    sync_2ff #(
        .WIDTH (ADDRESS_WIDTH + 1)
    ) u_sync_read_pointer (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    generate
        for (i = 0; i <= ADDRESS_WIDTH; i = i + 1) begin : g_read_binary
            assign read_binary_synced[i] = ^read_gray_synced[ADDRESS_WIDTH:i];
        end
    endgenerate

    assign write_used        = write_binary - read_binary_synced;
    assign write_full        = write_used[ADDRESS_WIDTH];
    assign write_free        = DEPTH_COUNT - write_used;
    assign write_now         = write_push & ~write_full;
    assign write_binary_next = write_binary + 1'b1;

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= {(ADDRESS_WIDTH + 1){1'b0}};
            write_gray   <= {(ADDRESS_WIDTH + 1){1'b0}};
        end else if (write_now) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // Storage
    // With word gates a push clocks one word and not the whole array. The
    // input FIFOs keep one gate, so that their video-side clock tree, which
    // the port skew of the DDR capture rests on, stays as it is.
    generate
        if (WORD_GATES) begin : g_word_gates
            // Words are written in order, so each quarter of the array
            // takes eight pushes in a row. Its data inputs see the write
            // data only while the write pointer is in it, and hold zero
            // otherwise, so that a push moves the data inputs of one
            // quarter and not of every word.
            localparam BANK_BITS = 2;
            wire [BANK_BITS-1:0] write_bank;
            wire [WIDTH-1:0]     bank_data [0:(1 << BANK_BITS)-1];

            assign write_bank = write_binary[ADDRESS_WIDTH-1:ADDRESS_WIDTH-BANK_BITS];

            for (i = 0; i < (1 << BANK_BITS); i = i + 1) begin : g_bank
                localparam [BANK_BITS-1:0] BANK = i;

                assign bank_data[i] = write_data & {WIDTH{write_bank == BANK}};
            end

            for (i = 0; i < DEPTH; i = i + 1) begin : g_word
                wire word_clk;

                clock_gate u_word_gate (
                    .clk         (write_clk),
                    .enable      (write_now & (write_binary[ADDRESS_WIDTH-1:0] == i)),
                    .test_enable (scan_en),
                    .gated_clk   (word_clk)
                );

                always @(posedge word_clk) begin
                    storage[i] <= bank_data[i >> (ADDRESS_WIDTH - BANK_BITS)];
                end
            end
        end else begin : g_array_gate
            wire storage_clk;

            clock_gate u_storage_gate (
                .clk         (write_clk),
                .enable      (write_now),
                .test_enable (scan_en),
                .gated_clk   (storage_clk)
            );

            always @(posedge storage_clk) begin
                storage[write_binary[ADDRESS_WIDTH-1:0]] <= write_data;
            end
        end
    endgenerate

    // Read side
    sync_2ff #(
        .WIDTH (ADDRESS_WIDTH + 1)
    ) u_sync_write_pointer (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    generate
        for (i = 0; i <= ADDRESS_WIDTH; i = i + 1) begin : g_write_binary
            assign write_binary_synced[i] = ^write_gray_synced[ADDRESS_WIDTH:i];
        end
    endgenerate

    assign read_level       = write_binary_synced - read_binary;
    assign read_empty       = (read_level == {(ADDRESS_WIDTH + 1){1'b0}});
    assign read_now         = read_pop & ~read_empty;
    assign read_binary_next = read_binary + 1'b1;
    assign read_data        = storage[read_binary[ADDRESS_WIDTH-1:0]];

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= {(ADDRESS_WIDTH + 1){1'b0}};
            read_gray   <= {(ADDRESS_WIDTH + 1){1'b0}};
        end else if (read_now) begin
            read_binary <= read_binary_next;
            read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

endmodule
