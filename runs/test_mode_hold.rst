Hold in the test modes
======================

With the constraints of the test modes in place, sign-off found hold
misses in shift and capture mode on paths between clock domains.

.. code-block:: text

   fail hold/shift/fast_1p32V_m40C: -0.077877 ns (at least 0),
        u_core.u_reg_file.out_delay[12]$_DFF_PP0_/Q to u_core.u_video_settings.settings[33]$_DFF_PP0_
   fail hold/capture/fast_1p32V_m40C: -0.077868 ns (at least 0), same path

In the test modes every domain runs on clk_core through the test clock
muxes, so a register setting held for the video domain, which the
functional mode bounds by a maximum delay without a hold check, is timed
for hold against the same scan_clk edge. The SPI tree reaches its registers
0.3 ns before the video tree does, and the flow had repaired hold in the
functional mode alone.

The clock tree hook now repairs hold a second time under the capture
mode's constraints, with the same 0.1 ns margin, and reads the functional
constraints again before detailed placement. The SDC that the flow writes
after the tree holds no trace of the capture mode.

.. code-block:: text

   [INFO RSZ-0046] Found 103 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 103 hold buffers.

Three versions of that repair were signed off (slack and clocks, on the
final DEF). The RTL of the video output registers changed while these runs
were made, so the port skew figures do not compare exactly.

.. list-table::
   :header-rows: 1

   * - Repair in capture mode
     - Hold buffers
     - Hold, shift and capture, fast (ns)
     - Hold, func, fast (ns)
     - Port skew, vid_clk, slow (ns, limit 0.6)
     - Other misses
   * - none
     - 0
     - -0.078
     - 0.027
     - 0.556
     -
   * - margin 0.1, cells may move
     - 103
     - 0.018 or more
     - 0.018
     - 0.677
     -
   * - margin 0.1, no cell moves (kept)
     - 103
     - -0.010 (2 endpoints)
     - see route_final.rst
     - 0.654
     -
   * - margin 0.2, no cell moves
     - 3,840
     - met
     - -0.005 (spi_mosi)
     - n/a
     - 24 RAM read-data pins over 64 fF

Letting the repair move cells also moved the video tree's port
registers, and a margin of 0.2 ns padded 4,516 endpoints, most of them
inside one domain, where the functional repair had already left 0.1 ns;
their buffers loaded the RAM outputs past their limit. The kept version
leaves 10 ps of hold on two register-file settings into the video domain
in the test modes at the fast corner. Note that the port skew of vid_clk
moved with the RTL change of the output registers as well, and it was not
mended.
