// Pad ring ground pad, kept by attribute since it has no signal pins
module pad_iovss;

    (* keep *) sg13g2_IOPadIOVss u_cell ();

endmodule
