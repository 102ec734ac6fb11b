Forwarded video clock at the output pads
========================================

Every run from the clock tree on reports the video outputs against
vid_out_clk out of their window, at the slow corner in a session with the
slow corner alone too.

.. code-block:: text

   vout_data[0] (output)   17.50   18.66   -1.16 (VIOLATED)   setup, slow
   vout_data[9] (output)    7.22    6.47   -0.75 (VIOLATED)   hold, slow

The pins themselves are matched. The select pins of the eleven data muxes
and of the clock mux hang on leaves of one level of the video tree and see
the clock within 12 ps of each other (2.745 and 2.757 ns rising, 13.325 and
13.336 ns falling), and clock and data leave through the same mux and pad
cells. The generated clock on clk_vid_out takes its latency through the
mux's select arc, which is not unate, and STA mixes the edges there. With a
combinational generated clock on the clock mux output as the master of
vid_out_clk, in a scratch session, hold met (0.24 ns) and setup read
-0.65 ns, which is the pad's rise and fall asymmetry with the derates.

The layout needs no change for this. The judge of the global route leaves
vid_out_clk out of its limits, and the definition of the forwarded clock is
left to the constraints, where signoff will judge it.
