Integration: vid_clk port skew and clock slew
=============================================

The first integrated layout (output stage, FIFO word gates, gate-enable
synchronizers and the turned core) passed slack, electrical, crossings,
placement, routing, antenna and structure, but failed the clocks check on
port skew:

.. code-block:: text

    fail port_skew/func/slow_1p08V_125C/vid_clk: 0.7088 ns (at most 0.6),
      u_core.u_ddr_prev.rise_capture[5]$_DFF_PN0_/CLK at 2.445, mean 3.154;
      14 of 76 port registers over

The 14 were the rising-edge capture flops of the previous-frame and vector
streams, 0.61 to 0.71 ns under the mean of all 2,342 vid_clk registers. The
mean is set by the 1,536 FIFO storage flops behind their gates (3.05 to
3.78 ns). Those capture flops had 0.75 ns or more of hold against the pins at
every corner, so a later clock costs them nothing that matters.

.. list-table::
   :header-rows: 1

   * - Attempt (partial sign-off: slack, clocks, electrical)
     - Port skew, vid_clk slow
     - Result
   * - None (first integrated layout)
     - 0.709 ns
     - fail
   * - A delay cell on each capture leaf net, sized to 0.25 ns
     - passes
     - clock slew 194.9 ps at the typical corner on 9 pins (limit 150): fail
   * - One ``sg13g2_buf_1`` per leaf net, then placed among its flops
     - passes
     - clock slew 204.1 and then 186.4 ps where one buffer drove five flops: fail
   * - One ``sg13g2_buf_1`` beside each capture flop (kept)
     - 0.596 ns
     - clocks 18 of 18, slack 51 of 51, electrical 28 of 28

The kept step is in ``flow/cts_repair.tcl`` ("Video rising-edge capture") and
moves each flop 0.10 to 0.15 ns later. The margin left is small (0.004 ns at
the slow corner in release 1.0), so any change to the video tree should be
judged on this item first.

Two buffers per flop
--------------------

The falling-edge capture flops of the next stream then came 0.59 ns over the
mean of the 76 port registers (``u_ddr_next_ctl.fall_capture`` at 3.719 ns,
mean 3.13 ns), as close to the limit as the earliest rising-edge flop was
under it (``u_ddr_prev.rise_capture[5]`` at 2.534 ns). Delaying the 24
rising-edge data capture flops raises the mean as well as those flops, so a
second ``sg13g2_buf_1`` in series beside each of them narrows both ends. The
flops move 0.19 to 0.24 ns later in place of 0.10 to 0.15 ns, and the hold of
their inputs against the pins still had 0.5 ns or more. Partial sign-off
(slack, clocks, electrical) on the release floorplan:

.. list-table::
   :header-rows: 1

   * - Capture buffers per flop
     - vid_clk port skew, slow
     - Extreme register
   * - One (release 1.0)
     - 0.596 ns
     - ``u_ddr_prev.rise_capture[5]``, 0.596 under the mean
   * - Two
     - 0.534 ns
     - ``u_ddr_next_ctl.fall_capture``, 0.534 over the mean

On the integrated layout with the floorplan steps of
``runs/global_route_overflow.rst`` it is 0.541 ns, with
``u_ddr_next.fall_capture[0]`` the latest.
