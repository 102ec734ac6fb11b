Power
=====

Most of the chip's power goes into the output pads. They drive the video
stream into the board's 10 pF whenever video is sent, so pad power is about
the same in conversion and in pass-through (54 mW at full load). The core
takes the rest: about 19 mW in the standard cells and 2.5 mW in the 14 RAMs
at full load. The power limits of the specification are therefore set on
standard-cell power. Idle must stay at or below 12% of full load and each
pass-through mode at or below 40%, and core and pad power are reported beside
them for every workload.

Clock gating
------------

Each clock has an ungated branch for the crossing logic and control, and root
clock gates for the previous-frame path, the next-frame path, the vector path
and the mix path in the core, and for each stream and the output in the video
domain. Local gates under them follow the valid and write enables. Two kinds
of local gate matter most for pass-through:

* Every word of the output FIFO has its own gate, opened only by a push into
  that word, so a push clocks 42 flip-flops and not all 1,344 of its storage.
  The input FIFOs keep one storage gate each on the video side, where the
  port skew of the DDR capture rests on the tree as it is.
* Each frame path has a branch gate under its root that is open in convert
  mode only. The compensated rows' fetch registers, crossbar rows and cache
  entries, extraction and interpolation sit behind it, so a path that passes
  its frame clocks the static row alone.
* Join and blend sit on a branch of the mix root that convert mode opens.
  In pass-through the output writer takes the static pair straight from C5,
  so the mix root clocks only the tile sequencer, the output writer and the
  performance counters.

The root gates are fixed beside their clock pads before the tree is built,
so the ungated branch of each clock reaches its own registers and no further.
The output FIFO's write data reaches only the quarter of its words that the
write pointer is in, and the tile sequencer's counters take the clock only
when they change.

Every gate is ``sg13g2_slgcp_1`` behind ``clock_gate``, with its test enable on
``scan_en``.

Workloads
---------

Each figure comes from the testbench's activity on the final netlist over a
window of the named run, with the power of the final layout at the typical
corner. The windows are:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Workload
     - Run
     - Window
   * - Full load
     - ``workload``
     - Noise video and random full-range vectors at 1280 x 720, convert
       mode, over output lines 6 to 13, the first eight that start after
       the 12-line window of the line RAMs has filled
   * - Idle from reset
     - ``idle``
     - No source frames, mode idle from reset
   * - Idle after conversion
     - ``stopping``
     - 10,000 idle cycles after two converted frames, once idle has been
       written
   * - Pass-through, previous frame
     - ``passthrough``
     - The workload's streams and window in pass-through of the previous
       frame
   * - Pass-through, next frame
     - ``passthrough_next``
     - The same in pass-through of the next frame

RAM power rests on the PDK's SRAM models, whose Liberty power tables are
not characterized from silicon, so every RAM figure and the core and total
figures that include it are estimates.

.. include:: power_figures.rst

These are release 3.1's figures, from ``make eco2-power`` on the layout with
spares (run record Release 3.1).

The tables above are written by ``make power-doc`` from the report of the
last ``make power`` run (``build/reports/power/power.rpt``). ``make power``
also writes ``breakdown.rpt`` beside it, with the standard-cell power of
every unit and of every clock tree by root, and the local gates with the
cells below them. That is the place to start when a figure moves.

Pass-through
------------

The ratio stands at 45.0% and 46.9%, against the limit of 40%. The
power budget gives the reasons row by row: a pass-through keeps one frame path
receiving its stream and fetching the static row, and keeps the output FIFO,
the output timing, the sequencer and the output writer running, at about the
power of convert mode. The passed path's clock trees alone take about 1.1 mW,
because the core tree reaches six RAMs spread over the core. The ungated
branches of the core and video clocks, the pad cells and the decaps add about
1.9 mW in every workload, idle included. No row is left that pass-through
spends and does not need.

Static IR drop
--------------

The core grid is fed from the ten core supply pads, five ``VDD`` and five
``VSS``, one pair each on the west, north and south edges and two on the east
edge. The current enters at each pad's bond pad, runs through the pad cell into
the TopMetal1 and TopMetal2 core ring, and spreads over the TopMetal straps,
the Metal5 straps over the RAMs and the Metal1 rails under the cells. The
specification asks for a static drop of at most 2% on each rail (24 mV at
1.2 V) at 1.25 times full-load power.

``make ir`` takes the power of every instance over the workload window from
the activity that ``make power`` simulates on the final netlist, at the
typical corner with extracted parasitics. The sum must equal the core power of
the power report (standard cells and RAMs) within 0.1%. Each instance's power
is then multiplied by 1.25, and OpenROAD's ``analyze_power_grid`` solves each
rail at 1.2 V in a second session, which reads only the LEF views and the DEF,
with the DEF's ``VDD`` and ``VSS`` pins, which are the bond pads of the supply
pads, as the sources. The pad cells carry no power on these rails, because
their drivers draw from ``IOVDD`` and ``IOVSS``. The I/O rails are not
analysed.

The solver must run without the timing libraries. With them loaded, it draws
its currents from its own power analysis rather than from the instance powers
it is given, so the drop comes out about four times sign-off's and moves by
only 3% between scales of 1.0 and 1.25 (run record Release 1.1).

.. list-table::
   :header-rows: 1

   * - Rail
     - Power
     - Worst drop
     - Share of supply
     - Limit
     - Worst node
   * - ``VDD``
     - 26.81 mW (1.25 x 21.45 mW)
     - 2.67 mV
     - 0.22%
     - 2%
     - (1342.1, 2245.8) um, at a buffer of the core clock's tree in the gap
       between the first two RAM columns, below the previous frame's lower
       RAM row
   * - ``VSS``
     - 26.81 mW
     - 1.81 mV
     - 0.15%
     - 2%
     - (552.5, 971.1) um, east of the strip beside the next frame's path

Both rails meet the limit about nine times over. The worst ``VSS`` point
lies along the east edge of the west strip, where the strip's logic draws its
current far from the five pads of each rail and the TopMetal1 straps keep out
of the lane beside the strip; the worst ``VDD`` point is a clock buffer in the
gap between two RAM columns.

.. figure:: ir_map.png
   :width: 600

   Drop at every node, ``VDD`` on the left and ``VSS`` on the right, on one
   scale from 0 mV (blue) to 2.67 mV (red). The white areas are the RAMs,
   whose supply pins are the only nodes inside them. The picture is
   ``build/eco2/checks/reports/ir/ir_map.png`` of the run below, copied.

The figures come from ``make eco2-ir`` on the layout with spares of release
3.1 (run record Release 3.1), with full-load power over output lines 6 to
13 of the workload run. Sign-off's own ``ir`` check, at 1.0 times the workload's power with the
same pad sources, read 2.13 mV (0.18%) on ``VDD`` and 1.45 mV (0.12%) on
``VSS`` in the release run, and the worst drop here is 1.25 times the
former.
