Global routing through the gaps between RAMs
============================================

The first global route ended with overflow against the adjusted capacity,
all of it upright on Metal2 and Metal4 in the 88 um gaps between the RAMs
of the two inner rows, at x = 1,335 to 1,422 um.

.. code-block:: text

   Metal2          525407         92391           17.58%             0 /  8 / 1603
   Metal4         1528984        174979           11.44%             0 /  3 / 457
   Total          5254900        628867           11.97%             2 / 11 / 2087
   [INFO GRT-9011] Tightest area (1382.4, 1094.4) (1411.2, 1123.2) um: 120% of what detailed routing can fill
   [INFO GRT-9010] 1254 gcell edges exceed the adjusted capacity by 2087 tracks; all have free tracks.

Only Metal5 is free above a RAM, so every route between a frame's channel
and the spine crosses the inner row through its gaps, and the middle gap
takes most of them. The placement shows why there are so many: the placer
put most of each frame's extractors, interpolators and fetch engine in the
spine (for the previous frame 1,585 of 1,776 extractor cells and all 881
interpolator cells), so 64-bit words cross the row instead of pixels.

Three changes were tried, each judged at global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Edges short of tracks
     - core_clk setup, slow (ns)
   * - grt_first
     - none
     - 2,087
     - 0
     - 0.87
   * - grt_region_adjust
     - region adjustment of 0.3 on Metal2 and 0.05 on Metal4 in the gaps
     - 6,999
     - 0
     - -0.32
   * - grt_gap_blockage
     - hard placement blockages over the gaps
     - 4,540
     - 0
     - 0.90
   * - grt_channel_regions
     - blockages, and each frame's fetch, crossbar, extract and interp in
       an inclusive region in its channel
     - 254,844
     - 75,924 (route failed)
     - n/a

A region adjustment cuts capacity on top of the layer's own, so it made
the gaps worse. The blockages freed the gaps of cells but did not lower the
through traffic. The channel regions put the units where the plan has
them, but the spine logic they talk to then pulled wires across the RAM
rows everywhere, and routing failed (17% of the die over capacity). The right split
was not pursued of the units between channel and spine further.

All three were taken back. The judge now stops detailed routing on gcell
edges that are short of real tracks, and reports the overflow against the
adjusted capacity beside it. The kept run had 3,482 tracks over the
adjusted capacity and none short of tracks, and detailed routing finished
in five iterations with no violation (see ``route_final.rst``). The lasting
fix belongs to the floorplan: wider gaps in the inner rows, or regions that
keep the extractors and interpolators in the channels together with the
logic they feed.
