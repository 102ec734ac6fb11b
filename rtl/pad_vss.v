// Core ground pad, kept by attribute since it has no signal pins
module pad_vss;

    (* keep *) sg13g2_IOPadVss u_cell ();

endmodule
