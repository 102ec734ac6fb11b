Routed chip with seal ring and fill
===================================

The kept flow runs from the RTL to the filled GDS in one ``make gds`` of
about eleven minutes on eight threads: synthesis, floorplan and placement
with scan, the clock tree and its repair, global routing and its judge,
detailed routing with antenna repair, the final report, the GDS merge, the
seal ring and fill, and the picture.

Routing
-------

.. code-block:: text

   overflow 1082 tracks over the adjusted capacity, 0 gcell edges short of tracks
   [INFO GRT-0302] Inserted 46 jumpers for 186 nets.
   [INFO GRT-0015] Inserted 140 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Design area 4119893 um^2 56% utilization.

Detailed routing ended with no violation after five iterations, and the
antenna check found nothing after 46 jumpers and 140 diodes.

Timing
------

Worst slack in ns by clock, after the clock tree (placement estimates) and
after routing (the final report's extraction, one RC corner for both
library corners). vid_out_clk is discussed in ``vid_out_clk.rst``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup slow, CTS
     - Setup slow, routed
     - Setup fast, routed
     - Hold slow, CTS
     - Hold slow, routed
     - Hold fast, routed
   * - core_clk
     - 0.43
     - 1.05
     - 6.05
     - 0.23
     - 0.10
     - 0.03
   * - vid_clk
     - 3.23
     - 0.72
     - 1.77
     - 0.15
     - 0.03
     - 0.08
   * - spi_clk
     - 0.88
     - -1.80
     - 4.73
     - 0.31
     - 0.06
     - 0.02
   * - vid_out_clk
     - -1.05
     - -2.27
     - -0.67
     - -1.09
     - -2.23
     - -0.34

The SPI output misses at the slow corner once extracted. The path is
short inside the chip (2.7 ns from the clock pad to the output pad's
input); the extraction puts about 1.6 pF of bond-pad metal on each pad
net, which the SDC's buf_4 driver model then charges with a 2.35 ns slew
on clk_spi, and which adds to the 10 pF load on spi_miso. At global route
the same path had 1.38 ns to spare.

Hold after routing is met everywhere but holds less than the 0.1 ns margin
of the repair (15 ps on the SPI register file at the fast corner). There
is no repair after routing yet.

Fill and density
----------------

Decap cells fill the free row space ahead of detailed routing (238,773
decap and fill cells), and routing stayed clean with them. The seal ring
is the kit's PCell over the whole die. Fill is our own, on a die-wide grid
in 400 um tiles: Activ and GatPoly outside every cell, Metal1 outside every
cell, Metal2 to Metal5 0.5 to 1 um from drawn shapes, TopMetal1 and
TopMetal2 3 um from the grid, nothing over pads, and only Metal5 and the
top metals over the RAMs. It takes about a minute. The kit's density
figures are in ``density_fill.rst``, and the sign-off timing of this layout
in ``signoff_timing.rst``.
