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

Falling-edge capture at release 2.0
-----------------------------------

With the core's root gates fixed beside the core clock pad, the tree changed
around the video capture branches, and four layouts in a row failed the
vid_clk port skew on a single falling-edge capture flop that came late:

.. code-block:: text

    fail port_skew/func/slow_1p08V_125C/vid_clk: 0.8666 ns (at most 0.6),
      u_core.u_ddr_next_ctl.rise_capture$_DFF_PN0_/CLK at 3.775, mean 2.909
    fail port_skew/func/slow_1p08V_125C/vid_clk: 0.8364 ns (at most 0.6),
      u_core.u_ddr_next.fall_capture[8]$_DFF_NN0_/CLK at 3.922, mean 3.085
    fail port_skew/func/slow_1p08V_125C/vid_clk: 0.6126 ns (at most 0.6),
      u_core.u_ddr_prev_ctl.fall_capture$_DFF_NN0_/CLK at 3.611, mean 2.999

Each falling-edge capture flop has a clock inverter of its own on a leaf of
its stream's branch. The clock-tree step now measures each one against the
mean latency of all vid_clk registers, and where one comes more than
0.42 ns after the mean on the placement estimates, it moves the inverter's
input up the branch, one net of the same polarity at a time, until it comes
within that reach. The leaf cells that then drive nothing are removed. On
the release 2.0 layout the step moved 12 flops by 0.18 to 0.74 ns, and the
port skew came to 0.409 ns at the slow corner, with a DDR output launch
register the extreme (``u_ddr_out.g_bit[4].rise_launch`` at 2.61 ns, mean
3.019 ns). Setup from the pins to the capture flops still has 2.18 ns or
more at the typical corner.

The same step on a layout whose core clock reached the test muxes through a
gate (``runs/passthrough_power.rst``) moved 27 flops and left 1.52 ns, since
two of them had no net of the same polarity above them within the fanout
limit; that layout was not kept.
