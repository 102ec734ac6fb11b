// Output pad, 30 mA for the 10 pF board load
module pad_out (
    input  wire core,
    output wire pad
);

    (* keep *) sg13g2_IOPadOut30mA u_cell (
        .c2p (core),
        .pad (pad)
    );

endmodule
