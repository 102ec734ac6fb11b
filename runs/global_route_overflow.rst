Global-route overflow on the turned core
========================================

Release 1.0 ended global routing 736 tracks over the adjusted capacity on
623 gcell edges, none of them short of real tracks. The target is no overflow
before detailed routing. A rebuild of commit b0a5955 gave the same figure.
Its congestion report put the overflow in two places:

* the gaps of the inner RAM rows (x 1,317 to 1,493 um), where the vertical
  wires between each frame's channel and the spine pile up along the RAMs'
  edges, about 250 tracks;
* the east edge of the west strip, next to the RAMs' west ends (x 480 to
  532 um), at the mouths of the channels and of the spine, about 350 tracks.

The 64-bit words cross the inner row only through its two gaps or around its
west end, since the RAM columns are flush with the east core edge. Counting
nets between the west strip and the rest on the routed database gave 619 nets
into the next frame's channel and 642 into the previous frame's, through
mouths 220 um high. Of those into the next channel, 147 ran from the input
FIFO's storage in the strip to cells of its read multiplexer, which synthesis
had moved up to the level of ``u_datapath``. No region pattern named them,
so the placer had put them at the channel's mouth, and the read data took
the mouth twice.

Fixes
-----

All runs below go from the release netlist through global routing (the
flow's judge, ``scripts/judge_global_route.tcl``), at 4 threads.

.. list-table::
   :header-rows: 1

   * - Variant
     - End of global routing (tracks over adjusted capacity)
     - Kept
   * - Release 1.0 floorplan
     - 736 on 623 edges
     -
   * - Inner-row gaps under partial blockages of 20%
     - 311 on 257 edges
     - yes
   * - Inner-row gaps under hard blockages
     - 299 on 234 edges
     - no (less room for repeaters; setup at the judge 0.05 ns)
   * - Gaps at 20%, and cells joining a region by connectivity
     - 58
     - yes
   * - Gaps at 20%, channel mouths 60 um deep at 30%
     - 3,875
     - no
   * - Gaps, connectivity, and the line writers held at their channel's height
     - 3,150
     - no (the strip jams vertically at those heights)
   * - Gaps, connectivity, RAM row ends at 30%
     - 31
     - no
   * - Gaps, connectivity, RAM row ends under hard blockages
     - 23
     - yes

The kept steps are in ``flow/regions.tcl``. A cell that no pattern names
joins a west region when at least half of the cells it connects to are
members and no other region has any, over three passes (279, 256 and 130
cells for the next, previous and vector regions). The hard blockages at the
RAM row ends cover the strip's last 40 um and the halo, 25 um either side of
each row edge. The floorplan check holds both kinds of blockage, and fails
without them (four misses for the gaps on the release placement, six for the
row ends on the first variant).

The first integrated layout with these steps let the east region grow by
connectivity as well (355 cells). The video launch registers' clocks then
arrived 0.38 ns earlier on average, the vid_clk mean fell from 3.13 to
2.76 ns, and the clocks check failed::

    fail port_skew/func/slow_1p08V_125C/vid_clk: 0.70388 ns (at most 0.6),
      u_core.u_ddr_next.fall_capture[7]$_DFF_NN0_/CLK at 3.468, mean 2.764

Only the west regions grow now.

What is left
------------

On the integrated layout (the same steps with two capture buffers per rising
capture flop, ``runs/capture_clocks.rst``) global routing ends 47 tracks over
the adjusted capacity on 43 gcell edges, all with free tracks, and 57 on the
first routes. The rest lies at the RAM row ends next to the strip, where the
core grid's TopMetal1 stripes at x 489.4 and 527.2 um bring via stacks down
to every rail, and one new spot of 10 tracks at the east end of the spine
(x 2,900 um, y 1,400 um), where the east region's loose cells now sit. The
repairs at global routing add about 990 buffers and 440 hold buffers, and
their incremental routing gets three passes to settle them. The target of no
overflow is still missed, and ``signoff/pending`` keeps it with this figure.

Not checked here: detailed routing and sign-off of the variants that were
not kept.
