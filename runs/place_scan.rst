Scan insertion and placement
============================

The first run with scan swapped all 7,880 flops for scan flops after the
floorplan and stitched four chains after a first global placement. The
chains follow horizontal bands over each clock tree in turn (SPI, video,
core), so only two chains change tree, each once, through a lockup latch.

.. code-block:: text

   [INFO FLW-0731] Scan: 7880 flops swapped for scan flops, SCE on _045_.
   [INFO FLW-0742] Scan: 5390 flops on the core tree.
   [INFO FLW-0742] Scan: 2330 flops on the video tree.
   [INFO FLW-0742] Scan: 160 flops on the spi tree.
   [INFO FLW-0744] Scan: chain 0 has 1970 flops.
   [INFO FLW-0745] Scan: 2 lockup latches.
   Utilization 55.4% (cells 822992 um2, RAMs 3266331 um2, core 7387830 um2)

The first attempt failed the placement checks twice. The lockup latches and
their tie cells were added after the power grid's global_connect, so eight
supply pins were open, and the chains left scan_out[3:0] as unconstrained
endpoints in the functional mode. The stitch script now calls
global_connect, and each scan_out leaves through an AND gate with scan_en,
so that the functional mode sees a constant there and the pads do not
toggle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without scan
     - With scan
   * - Cell area (um2)
     - 703,430
     - 822,992
   * - Utilization
     - 53.7%
     - 55.4%
   * - core_clk slack after trial repair, slow (ns)
     - 0.77
     - 0.82

Not checked here: the shift itself. The chain order is written to
``build/mci_chip/scan_chains.tsv`` for the scan shift simulation, with the
clock edge of each element. Forty falling-edge flops of the DDR capture
and launch sit inside chain 0 and each run of them shortens the shift by
one cycle.
