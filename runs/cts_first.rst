Clock tree: first build
=======================

The tree was built with clusters of 8 and 200 um between buffers, then the
constraints were read again with the tree in place and timing was repaired
at both corners with a hold margin of 0.1 ns.

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk_core" has 7909 sinks.
   [INFO CTS-0017]     Max level of the clock tree: 41.
   [INFO CTS-0901]  Latency 2884.4 - 4580.3 ps, skew 1695.9 ps, largest slew at a register 186.1 ps
   [INFO CTS-0010]  Clock net "clk_vid_in" has 2 sinks.

The tree builder follows clk_core through the test clock muxes, so the
video and SPI registers hang from the clk_core tree behind their muxes,
and the tree from clk_vid_in reaches only the muxes. In the functional
mode the video registers then see their mux output as the root. The video
latency is 2.8 to 4.0 ns and the core latency 3.5 to 4.7 ns at the slow
corner, most of it a trunk of some 20 stages from the pads across the die.

RAM clock pins
--------------

Each line RAM wrapper clocks its read-data registers through a local
clock gate, so the RAM pin naturally leads them. Where that advance was
short or too long, a delay cell was placed before the register bank's gate or
the RAM pin.

.. list-table::
   :header-rows: 1

   * - RAM
     - Lead before (ns)
     - Lead after (ns)
   * - next_ram_0, next_ram_1, vec_ram_0, vec_ram_1
     - 0.56 to 0.64
     - unchanged
   * - prev_ram_0, prev_ram_1
     - 0.84, 0.85
     - 0.52, 0.55
   * - prev and next RAMs 2 to 5
     - -0.23 to 0.07
     - 0.36 to 0.64

Timing after repair
-------------------

Setup met at both corners on every clock but the forwarded video clock
(core_clk 0.07 ns at the slow corner), and hold met with at least 0.09 ns.
vid_out_clk read -1.47 ns of setup and -0.90 ns of hold at the slow
corner; see ``vid_out_clk.rst``.
