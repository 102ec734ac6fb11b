Floorplan: read words across the inner RAM rows
===============================================

On the frozen outline the placer pulled each frame's extractors and
interpolators into the spine, so the 64-bit read words crossed the inner RAM
row through two 88 um gaps. Global routing ended 2,271 tracks over the adjusted
capacity (0 gcell edges short of real tracks), and the detours fed the
capacitance misses.

The nets that would cross the inner row were counted for each split of a frame's
units between channel and spine, on the synthesized netlist (nets of clocks and
resets left out):

.. list-table::
   :header-rows: 1

   * - In the channel (previous frame)
     - Nets crossing
   * - RAM read registers
     - 468
   * - with the crossbar
     - 477
   * - with the crossbar and extractors
     - 322
   * - with the crossbar, extractors and interpolators
     - 262 (124 to the join, 81 to the fetch engine, 14 to the line writer)
   * - with the fetch engine as well
     - 357 (the fetch engines share 94 nets, the sequencer 57)

The best split holds the crossbar, extractors and interpolators in the
channel. Each variant below was taken through the clock tree to global routing
at 4 threads on the frozen netlist (runs of the floorplan trial, judged with
``scripts/judge_global_route.tcl``):

.. list-table::
   :header-rows: 1

   * - Variant
     - First routes
     - End of global routing
   * - Core upright, no channel regions (freeze pass)
     - 41,520 tracks
     - 2,271 tracks over the adjusted capacity, 0 edges short
   * - Core upright, channel regions of 220 um
     - 158,432
     - 40,420 tracks, 8,951 edges short: stopped (GRT-0116)
   * - Core turned, channel regions of 220 um
     - 145,909
     - 68,446 tracks, 8,627 edges short: stopped
   * - Core turned, channels of 340 um, regions, fetch and join held in the spine
     - 182,967
     - stopped
   * - Core turned, channels of 340 um, regions, RAM rows and their gaps as keep-outs
     - 272,040
     - 192,036 tracks, 70,661 edges short: stopped
   * - Core turned, channels of 220 um, regions, row keep-outs
     - 246,293
     - 156,601 tracks: stopped
   * - Core turned, no channel regions
     - 40,527
     - 136 tracks over the adjusted capacity on 105 edges, 0 edges short

The regions made every variant worse. The global placer reserves a region's
area for its members, and each channel's 5,300 cells then packed into its west
half (final wirelength 4.99 m against 3.89 m), far from the RAM columns they
read, while the spine's own logic was pushed into the gaps between the RAMs.
With a region for the fetch engines and the join as well, the rest of the spine
logic was left with nowhere but the gaps and the outer rows.

Turning the core alone doubles the gaps to 175.68 um, and the placer then
keeps each frame's read registers and about half its crossbar in the channel.
That floorplan was kept without channel regions. On the integrated netlist
(output stage, FIFO word gates, gate-enable synchronizers) of release 1.0, global routing ends
736 tracks over the adjusted capacity on 623 gcell edges, all with free tracks,
so the judge lets detailed routing start; the design's target of no overflow at
all before detailed routing is not met, and ``signoff/pending`` lists it.
