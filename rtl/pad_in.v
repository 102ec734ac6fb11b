// Input pad, kept even where nothing reads it yet (scan inputs before stitching)
module pad_in (
    input  wire pad,
    output wire core
);

    (* keep *) sg13g2_IOPadIn u_cell (
        .pad (pad),
        .p2c (core)
    );

endmodule
