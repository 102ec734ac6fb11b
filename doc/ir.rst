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
is then multiplied by 1.25 and OpenROAD's ``analyze_power_grid`` solves each
rail at 1.2 V, with the DEF's ``VDD`` and ``VSS`` pins, which are the bond pads
of the supply pads, as the sources. The pad cells are set to zero power on
these rails, because their drivers draw from ``IOVDD`` and ``IOVSS``. The I/O
rails are not analysed.

.. list-table::
   :header-rows: 1

   * - Rail
     - Power
     - Worst drop
     - Share of supply
     - Limit
     - Worst node
   * - ``VDD``
     - 27.29 mW (1.25 x 21.83 mW)
     - 9.02 mV
     - 0.75%
     - 2%
     - (3306.3, 1748.0) um, ``vdd`` of ``u_pad_clk_vid_out.u_cell``
   * - ``VSS``
     - 27.29 mW
     - 7.15 mV
     - 0.60%
     - 2%
     - (3295.7, 1748.0) um, ``vss`` of ``u_pad_clk_vid_out.u_cell``

Both rails meet the limit with a margin of more than 2.5 times. The worst
point of each rail is at the middle of the east edge, halfway between the two
east supply pads and next to the output FIFO, output timing and DDR output at
the east end of the spine. The west edge, with its pads beside
the stream receivers, sees the least drop.

.. figure:: ir_map.png
   :width: 600

   Drop at every node, ``VDD`` on the left and ``VSS`` on the right, on one
   scale from 0 mV (blue) to 9.02 mV (red). The white areas are the RAMs,
   whose supply pins are the only nodes inside them. The picture is
   ``build/reports/ir/ir_map.png`` of the run below, copied.

The figures come from ``make ir`` on the final layout of the last complete
build at commit 0deaa93 (report ``build/reports/ir/ir.rpt``). Sign-off's own
``ir`` check, which runs at 1.0 times the workload's power with the same
sources, read 2.01 mV (0.17%) on ``VDD`` in the same build. Its node voltages
differ from this run's by a factor of about 4 at 1.25 times the power, and the
cause has not been traced, so this run's higher figure is the one stated.
