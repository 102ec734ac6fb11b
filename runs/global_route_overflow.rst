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
capture flop, ``runs/capture_clocks.rst``) global routing ended 47 tracks over
the adjusted capacity on 43 gcell edges, all with free tracks, and 57 on the
first routes.

The router's log showed why the first routes stopped there: with each net
weighted by its slack it ended after eight rounds, at 57 tracks. A scratch
session on the same placed database routed the nets without timing and with
a limit of 100 rounds, and went on for 26 rounds to 8 tracks on 8 edges; with
the slack weighting and the same limit it stopped at 57 again. The flow now
routes without timing (``GLOBAL_ROUTE_ARGS`` in ``flow/config.mk``). The
repairs at global routing are still timed on those routes, and the partial
sign-off (slack, clocks, electrical) of that layout passed with setup at
0.051 ns, hold at 0.086 ns and the vid_clk port skew at 0.526 ns.

.. list-table::
   :header-rows: 1

   * - Global routing of the integrated layout
     - First routes
     - After the repairs
   * - Weighted by slack, limit 30 rounds
     - 57 tracks on 46 edges
     - 47 on 43
   * - Weighted by slack, limit 100 rounds
     - 57 on 46
     - 47 on 43
   * - Without timing, limit 100 rounds (kept)
     - 8 on 8
     - 14 on 13
   * - Kept, routed again in full after the repairs (scratch)
     - n/a
     - 36 on 31
   * - Kept, with the output writer in the east region
     - n/a
     - 30
   * - Kept, with the rows cut under the row-end keep-outs
     - n/a
     - 34

Changes of placement move the figure by 15 to 20 tracks either way at this
level, so the last two were not kept. The 14 tracks that are left, one or two on each edge, lie at the RAM
row ends next to the strip, where the core grid's TopMetal1 stripes at x
489.4 and 527.2 um bring via stacks down to every rail, and at the west edge
of the east region (x 2,981 um, y 1,454 to 1,483 um). The repairs at global
routing add about 990 buffers and 440 hold buffers, and their incremental
routing gets three passes to settle them. The target of no overflow is still
missed, and ``signoff/pending`` keeps it with this figure.

Not checked here: detailed routing and sign-off of the variants that were
not kept.

Release 1.2
-----------

The release 1.2 layout (commit 3d334ce, a new synthesis after the output
stage's RTL change) ends 15 tracks over the adjusted capacity by the flow's
judge, with 13 gcell edges in the congestion report, one or two tracks each:
seven at the RAM row ends beside the strip (x 518 to 533 um), five at the west
edge of the east region (x 2,981 um, y 1,584 to 1,649 um) and one at the west
edge of an inner-row gap (x 1,483 um). The places are those of release 1.1;
the figure moved by one track.

The partial blockages over the inner-row gaps bound only the global placer.
On the release 1.2 build, global placement put 296 and 416 cells into the
two gaps of the inner rows' first column and 1 and 5 into those of the
second; detailed placement, which takes every blockage as closed, moved all
of them out to the gaps' edges, and the final layout has no cell in any gap.
A trial that removed the partial blockages before detailed placement, so
that those cells stayed where global placement had put them, ended global
routing 24 tracks over the adjusted capacity (against 15), and was not kept.
Its timing and the later stages were not run.

Release 2.0
-----------

The records above placed most of the remaining overflow at the RAM row ends
beside the west strip, under the core grid's TopMetal1 straps. One strap
stood at x 525.2 to 529.2 um, in the 20 um lane between the strip and the
first RAM column, and its via stacks down to every Metal1 rail took most of
the tracks of the gcells that each wire into the channels and the spine
crosses. The straps now start from an offset that puts the nearest one
0.8 um inside the first RAM column's west edge (``flow/pdn.tcl``), so that
the lane holds none; the pitch and width are those of before.

On the same netlist and placement (the release 2.0 RTL with the output
control bit at its pad), the judge's figure fell from 20 to 8 tracks. A
trial that moved the RAM columns 0.4 um east, so that their west edge lies
on a gcell boundary, gave 20 and was not kept.

The release 2.0 layout ends 11 tracks over the adjusted capacity (15 at
release 1.2), one track on each gcell edge, all with free tracks. They lie at
the corners of the two channel mouths beside the strip (x 475 to 540 um) and
on single edges along the channels' RAM rows. The target of none is still
missed, and ``signoff/pending`` keeps it with this figure.
