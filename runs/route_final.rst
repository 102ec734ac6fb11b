Routed chip with seal ring and fill
===================================

The kept flow runs from the RTL to the filled GDS in one ``make gds`` of
about four minutes on eight threads (33 s to placement, 53 s for the tree, 36 s for routing, 110 s for the final report, GDS, seal ring, fill and picture): synthesis, floorplan and placement
with scan, the clock tree and its repair, global routing and its judge,
detailed routing with antenna repair, the final report, the GDS merge, the
seal ring and fill, and the picture.

Routing
-------

.. code-block:: text

   overflow 1801 tracks over the adjusted capacity, 0 gcell edges short of tracks
   [INFO ANT-9401] Inserted 0 jumpers over 0 nets, which are routed again, and 169 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Design area 4118353 um^2 56% utilization.

Detailed routing ended with no violation after five iterations, and the
antenna check found nothing after the jumpers and diodes of its repair.

Timing
------

Worst slack in ns by clock in the last build, after the clock tree
(placement estimates) and after routing (the final report's extraction,
one RC corner for both library corners). Sign-off's own figures are in
``signoff_timing.rst``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup slow, CTS
     - Setup fast, CTS
     - Setup slow, routed
     - Setup fast, routed
     - Hold slow, CTS
     - Hold fast, CTS
     - Hold slow, routed
     - Hold fast, routed
   * - core_clk
     - 0.28
     - 5.55
     - 0.81
     - 5.93
     - 0.22
     - 0.10
     - 0.16
     - 0.07
   * - vid_clk
     - 2.78
     - 2.54
     - -0.11
     - 1.46
     - 0.20
     - 0.10
     - 0.24
     - 0.09
   * - spi_clk
     - 1.50
     - 5.92
     - -1.41
     - 4.87
     - 0.41
     - 0.13
     - 0.32
     - 0.11
   * - vid_out_clk
     - -0.83
     - -0.20
     - -0.80
     - -0.07
     - 0.16
     - 0.60
     - 0.15
     - 0.64

The routed SPI output and the video inputs read worse here than at
sign-off, which passes both: the flow's single extraction puts about
1.6 pF of bond-pad metal on each pad net, which the SDC's buf_4 driver
model then charges with a 2.35 ns slew on clk_spi. At global route the SPI
output had 1.38 ns to spare. vid_out_clk is discussed in
``vid_out_clk.rst``. There is no repair after routing.

Fill and density
----------------

Decap cells fill the free row space ahead of detailed routing (238,773
decap and fill cells), and routing stayed clean with them. The seal ring
is the kit's PCell over the whole die. Fill is the project's own, on a die-wide grid
in 400 um tiles: Activ and GatPoly outside every cell, Metal1 outside every
cell, Metal2 to Metal5 0.5 to 1 um from drawn shapes, TopMetal1 and
TopMetal2 3 um from the grid, nothing over pads, and only Metal5 and the
top metals over the RAMs. It takes about a minute. The kit's density
figures are in ``density_fill.rst``, and the sign-off timing of this layout
in ``signoff_timing.rst``.
