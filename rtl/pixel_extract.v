// Pixel extraction of one frame: picks the samples of a tile from the word caches.
// A compensated row has the window b..b+3 within its two cached words, from which
// we take the three luma and four chroma samples that the interpolator needs; edge
// clamping is already folded into the sample indices. The static row gives pixels
// x and x+1. The extraction parameters travel with the tile from C0 to C3.
module pixel_extract (
    input  wire         clk,
    input  wire         clk_compensated,
    input  wire         scan_en,
    input  wire         mc_enable,

    input  wire         c0_exit,
    input  wire         c1_valid,
    input  wire         c2_valid,
    input  wire         c3_valid,
    input  wire [16:0]  extract_params,

    input  wire [119:0] cache_a,
    input  wire [119:0] cache_b,
    input  wire [119:0] cache_s,

    output reg  [69:0]  samples_a,
    output reg  [69:0]  samples_b,
    output reg  [39:0]  static_pair,
    output reg  [1:0]   weight,
    output reg          half_y
);

    wire        c1_clk;
    wire        c2_clk;
    wire        c3_clk;
    wire        a_clk;
    wire        b_clk;
    wire        s_clk;
    reg  [16:0] params_c1;
    reg  [16:0] params_c2;
    reg  [16:0] params_c3;
    wire [1:0]  start_offset;
    wire        word0_odd;
    wire [5:0]  y_index;
    wire [1:0]  c_mode;
    wire [1:0]  static_offset;
    wire        static_odd;
    wire [79:0] static_words;
    wire [39:0] static_from;

    // Three luma and four chroma samples of one compensated row
    function automatic [69:0] row_samples;
        input [119:0] cache;
        input         word0_is_odd;
        input [1:0]   offset;
        input [5:0]   luma_index;
        input [1:0]   chroma_mode;
        reg   [119:0] words;
        reg   [79:0]  window;
        reg   [19:0]  pixel [0:3];
        integer       k;
        begin
            words = word0_is_odd ? {cache[59:0], cache[119:60]} : cache;
            window = words[79:0];
            if (offset == 2'd1) begin
                window = words[99:20];
            end else if (offset == 2'd2) begin
                window = words[119:40];
            end
            for (k = 0; k < 4; k = k + 1) begin
                pixel[k] = window[20*k +: 20];
            end
            row_samples[9:0] = pixel[luma_index[1:0]][19:10];
            row_samples[19:10] = pixel[luma_index[3:2]][19:10];
            row_samples[29:20] = pixel[luma_index[5:4]][19:10];
            row_samples[39:30] = pixel[{chroma_mode[1], 1'b0}][9:0];
            row_samples[49:40] = pixel[{chroma_mode[1], 1'b1}][9:0];
            row_samples[59:50] = pixel[{~chroma_mode[0], 1'b0}][9:0];
            row_samples[69:60] = pixel[{~chroma_mode[0], 1'b1}][9:0];
        end
    endfunction

    // Parameters from C0 to C3
    clock_gate u_c1_gate (
        .clk         (clk),
        .enable      (c0_exit),
        .test_enable (scan_en),
        .gated_clk   (c1_clk)
    );

    always @(posedge c1_clk) begin
        params_c1 <= extract_params;
    end

    clock_gate u_c2_gate (
        .clk         (clk),
        .enable      (c1_valid),
        .test_enable (scan_en),
        .gated_clk   (c2_clk)
    );

    always @(posedge c2_clk) begin
        params_c2 <= params_c1;
    end

    clock_gate u_c3_gate (
        .clk         (clk),
        .enable      (c2_valid),
        .test_enable (scan_en),
        .gated_clk   (c3_clk)
    );

    always @(posedge c3_clk) begin
        params_c3 <= params_c2;
    end

    assign start_offset = params_c3[16:15];
    assign word0_odd = params_c3[14];
    assign y_index = params_c3[13:8];
    assign c_mode = params_c3[7:6];
    assign static_offset = params_c3[2:1];
    assign static_odd = params_c3[0];

    // Compensated rows
    clock_gate u_a_gate (
        .clk         (clk_compensated),
        .enable      (c3_valid & mc_enable),
        .test_enable (scan_en),
        .gated_clk   (a_clk)
    );

    always @(posedge a_clk) begin
        samples_a <= row_samples(cache_a, word0_odd, start_offset, y_index, c_mode);
        weight <= params_c3[5:4];
        half_y <= params_c3[3];
    end

    clock_gate u_b_gate (
        .clk         (clk_compensated),
        .enable      (c3_valid & mc_enable & params_c3[3]),
        .test_enable (scan_en),
        .gated_clk   (b_clk)
    );

    always @(posedge b_clk) begin
        samples_b <= row_samples(cache_b, word0_odd, start_offset, y_index, c_mode);
    end

    // Static pixels x and x+1
    assign static_words = static_odd ? {cache_s[19:0], cache_s[119:60]} : cache_s[79:0];
    assign static_from = (static_offset == 2'd0) ? static_words[39:0] : ((static_offset == 2'd1) ? static_words[59:20] : static_words[79:40]);

    clock_gate u_s_gate (
        .clk         (clk),
        .enable      (c3_valid),
        .test_enable (scan_en),
        .gated_clk   (s_clk)
    );

    always @(posedge s_clk) begin
        static_pair <= static_from;
    end

endmodule
