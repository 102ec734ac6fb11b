Load margin for the RAM read-data pins
======================================

The second sign-off pass found 22 pins over their capacitance limit at the
slow corner, the RAMs' read-data pins among them at up to 77 fF against
64 fF. The repair had seen placement estimates of those short wires, which
extraction reads higher.

A first run set ``CAP_MARGIN = 20`` for the whole flow. It mended the loads
but restarted placement, and every other open item moved for the worse:

.. list-table::
   :header-rows: 1

   * - Item (sign-off, slow corner unless named)
     - Second pass
     - CAP_MARGIN in the flow
   * - Pins over their capacitance limit
     - 22, worst 77.4 fF
     - 1, 65.4 fF
   * - Video output setup (ns)
     - -0.480
     - -0.581
   * - Hold, shift and capture, fast (ns)
     - -0.010 on 2 endpoints
     - -0.037 on 23 endpoints
   * - Port skew, vid_clk (ns, limit 0.6)
     - 0.654
     - 0.748

That run was taken back. The margin now applies only in the clock-tree hook,
as ``repair_design -cap_margin 20`` ahead of the timing repair, on the
placement that the second pass had.

The hook-level margin also moved the other items, less far:

.. list-table::
   :header-rows: 1

   * - Item
     - Second pass
     - ``repair_design -cap_margin 20`` in the hook
   * - Pins over their capacitance limit
     - 22, worst 77.4 fF
     - 13, worst 76.4 fF
   * - Video output setup (ns)
     - -0.480
     - -0.514
   * - Hold, shift and capture, fast (ns)
     - -0.010 on 2 endpoints
     - -0.026 on 5 endpoints
   * - Port skew, vid_clk (ns)
     - 0.654
     - 0.727

The repair buffered the read-data wires of some RAMs but not of the worst
ones, whose loads the placement estimate still read below the margin, and
the detailed placement after it moved port registers of the video tree. This
run was taken back as well. The loads need the read-data registers placed
against the RAM pins (a placement step for them before the tree), rather than
a margin in the repair.
