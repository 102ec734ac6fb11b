// Pad ring supply pad, kept by attribute since it has no signal pins
module pad_iovdd;

    (* keep *) sg13g2_IOPadIOVdd u_cell ();

endmodule
