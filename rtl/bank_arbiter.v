// Bank arbiter of one frame: grants the six RAMs in the cycle of the request.
// On each RAM the first pending request in the order A0, A1, B0, B1, S0, S1 is
// read, and a later request for the same word is served by the same read. The
// line writer gets a RAM that no request wants, or any RAM once its FIFO is half
// full, and then the requests for that RAM wait.
module bank_arbiter (
    input  wire [5:0]  request,
    input  wire [17:0] request_ram,
    input  wire [59:0] request_address,
    input  wire [6:0]  same_word,
    output wire [5:0]  served,

    input  wire        write_request,
    input  wire        write_priority,
    input  wire [5:0]  write_ram,
    input  wire [9:0]  write_address,
    output wire        write_grant,

    output wire [5:0]  ram_read,
    output wire [5:0]  ram_write,
    output wire [59:0] ram_address
);

    wire [5:0] ram_a;
    wire [5:0] ram_b;
    wire [5:0] ram_s;
    wire       row_a;
    wire       row_b;
    wire       a_b_ram;
    wire       a_s_ram;
    wire       b_s_ram;
    wire [5:0] first;
    wire [5:2] merged;
    wire [5:0] fetch_want;
    wire [5:0] write_wins;
    wire       blocked_a;
    wire       blocked_b;
    wire       blocked_s;

    assign ram_a = request_ram[5:0];
    assign ram_b = request_ram[11:6];
    assign ram_s = request_ram[17:12];
    assign row_a = request[0] | request[1];
    assign row_b = request[2] | request[3];
    assign a_b_ram = |(ram_a & ram_b);
    assign a_s_ram = |(ram_a & ram_s);
    assign b_s_ram = |(ram_b & ram_s);

    // First request on each RAM
    assign first[0] = request[0];
    assign first[1] = request[1] & ~request[0];
    assign first[2] = request[2] & ~(row_a & a_b_ram);
    assign first[3] = request[3] & ~request[2] & ~(row_a & a_b_ram);
    assign first[4] = request[4] & ~(row_a & a_s_ram) & ~(row_b & b_s_ram);
    assign first[5] = request[5] & ~request[4] & ~(row_a & a_s_ram) & ~(row_b & b_s_ram);

    // Requests for the word that an earlier request reads
    assign merged[2] = request[2] & first[0] & same_word[6];
    assign merged[3] = request[3] & first[1] & same_word[6];
    assign merged[4] = request[4] & ((first[0] & same_word[5]) | (first[1] & same_word[3]) | (first[2] & same_word[2]) | (first[3] & same_word[0]));
    assign merged[5] = request[5] & ((first[0] & same_word[4]) | (first[1] & same_word[5]) | (first[2] & same_word[1]) | (first[3] & same_word[2]));

    // Line writer against fetch
    assign fetch_want = ({6{row_a}} & ram_a) | ({6{row_b}} & ram_b) | ({6{request[4] | request[5]}} & ram_s);
    assign write_wins = {6{write_request}} & write_ram & ({6{write_priority}} | ~fetch_want);
    assign write_grant = |write_wins;
    assign blocked_a = |(write_wins & ram_a);
    assign blocked_b = |(write_wins & ram_b);
    assign blocked_s = |(write_wins & ram_s);

    assign served[0] = first[0] & ~blocked_a;
    assign served[1] = first[1] & ~blocked_a;
    assign served[2] = (first[2] | merged[2]) & ~blocked_b;
    assign served[3] = (first[3] | merged[3]) & ~blocked_b;
    assign served[4] = (first[4] | merged[4]) & ~blocked_s;
    assign served[5] = (first[5] | merged[5]) & ~blocked_s;

    // RAM pins
    genvar r;
    generate
        for (r = 0; r < 6; r = r + 1) begin : g_ram
            wire [5:0] winner;
            assign winner[0] = first[0] & ram_a[r];
            assign winner[1] = first[1] & ram_a[r];
            assign winner[2] = first[2] & ram_b[r];
            assign winner[3] = first[3] & ram_b[r];
            assign winner[4] = first[4] & ram_s[r];
            assign winner[5] = first[5] & ram_s[r];
            assign ram_write[r] = write_wins[r];
            assign ram_read[r] = fetch_want[r] & ~write_wins[r];
            assign ram_address[10*r+9:10*r] = write_wins[r] ? write_address :
                ({10{winner[0]}} & request_address[9:0]) |
                ({10{winner[1]}} & request_address[19:10]) |
                ({10{winner[2]}} & request_address[29:20]) |
                ({10{winner[3]}} & request_address[39:30]) |
                ({10{winner[4]}} & request_address[49:40]) |
                ({10{winner[5]}} & request_address[59:50]);
        end
    endgenerate

endmodule
