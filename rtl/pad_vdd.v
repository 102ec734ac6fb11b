// Core supply pad, kept by attribute since it has no signal pins
module pad_vdd;

    (* keep *) sg13g2_IOPadVdd u_cell ();

endmodule
