// Forwarded clock through the output cells of the DDR launch, behind a delay
// that sets it against both edges' data
module clock_forward (
    input  wire clk,
    output wire pin
);

    wire delayed;
    wire offset;
    wire trimmed;
    wire combined;

    (* keep *) sg13g2_dlygate4sd3_1 u_delay (
        .A (clk),
        .X (delayed)
    );

    (* keep *) sg13g2_dlygate4sd2_1 u_offset (
        .A (delayed),
        .X (offset)
    );

    (* keep *) sg13g2_buf_2 u_trim (
        .A (offset),
        .X (trimmed)
    );

    (* keep *) sg13g2_xor2_1 u_combine (
        .A (trimmed),
        .B (1'b0),
        .X (combined)
    );

    (* keep *) sg13g2_buf_4 u_drive (
        .A (combined),
        .X (pin)
    );

endmodule
