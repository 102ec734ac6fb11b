Forwarded video clock at the output pads
========================================

Every run from the clock tree on reports the video outputs outside their
window against vid_out_clk. The first runs read, at the slow corner:

.. code-block:: text

   vout_data[0] (output)   17.50   18.66   -1.16 (VIOLATED)   setup
   vout_data[9] (output)    7.22    6.47   -0.75 (VIOLATED)   hold

The select pins of the eleven data muxes and of the clock mux hang on
leaves of one level of the video tree and see the clock within 12 ps of
each other (2.745 and 2.757 ns rising, 13.325 and 13.336 ns falling). Clock
and data leave through the same mux and pad cells. With the generated
clock taken through the mux's select arc, which is not unate, STA mixed
the edges. A combinational generated clock on the clock mux output gave
0.24 ns of hold and -0.65 ns of setup in a scratch session. The
constraints now define vid_out_clk as combinational, and sign-off then
passes hold at every corner.

Setup still misses, by 0.48 ns at the slow corner and 0.14 ns at the
typical one in the last sign-off run (it passes at the fast corner). The
path from sign-off:

.. code-block:: text

   13.1752 v clkbuf_leaf_37_u_core__3643_/X (sg13g2_buf_4)        data
   13.7449 ^ u_core.u_ddr_out.g_bit[1].u_mux/X (sg13g2_mux2_2)
   18.3409 ^ u_pad_vout_data_1.u_cell/pad (sg13g2_IOPadOut30mA)
   12.7830 v clkbuf_leaf_36_u_core__3643_/X (sg13g2_buf_8)        clock
   13.2021 v u_core.u_ddr_clock.g_bit[0].u_mux/X (sg13g2_mux2_2)
   16.9607 v u_pad_clk_vid_out.u_cell/pad (sg13g2_IOPadOut30mA)

Two things make up the miss. The pad rises in 4.60 ns and falls in
3.76 ns into the board load, so a rising data bit leaves 0.84 ns after the
falling clock edge it belongs to. And the 5% derates act on the whole 3 ns
from clk_vid_in to the mux selects, late on the data and early on the
clock, with no credit for the shared buffers, since the clock is the data
here: that is 0.39 ns between the two leaves. Against the 1.5 ns window
less 0.6 ns of uncertainty, this leaves about -0.3 ns, whatever the leaves.
The clock enters on the west edge and the outputs leave on the east one,
so the path cannot be much shorter in this floorplan. The architecture's
budget (0.2 ns for muxes and tree) did not count the derates on the tree.
