Video output window with per-edge launch registers
==================================================

The freeze pass missed the video output window by 0.632 ns of setup at the
slow corner and 0.228 ns at typical. Each output mux switched on the clock
itself, so the path ran from clk_vid_in through about 3 ns of tree to the mux
select and out through the pad, against the forwarded clock through another
leaf. The timer gives no common-path credit where the clock is the data, and
the 5% derates acted on the whole tree. The pad also rose 4.48 ns and fell
3.97 ns into 10 pF behind the mux's slow edge.

Each bit is now launched from a rising-edge and a falling-edge register on the
free video clock, combined by an XOR, and the clock is forwarded through the same
XOR and drive cells (specification, Video output window). A delay cell after
each rising register and two in the forwarded clock set the offsets. After
the clock tree, the repair hook moves the 23 clock pins of the stage onto one
branch buffer with three leaves, and holds the stage's cells and output nets
against repair.

Common-path credit before layout
--------------------------------

``tests/ddr_out_crpr/crpr.tcl`` times two bits of the stage and the forwarded
clock on a hand-built buffer tree in OpenROAD's timer, with the kit's Liberty
at each corner (``CORNER=slow openroad -no_init -exit
tests/ddr_out_crpr/crpr.tcl``). It is a timing session, not a check. At the
slow corner, with the clock paths expanded:

.. code-block:: text

   0.097    0.918 ^ u_branch/X (sg13g2_buf_8)
   0.133    1.051 ^ u_leaf_b/X (sg13g2_buf_4)
   ...
   4.321    6.354 ^ u_pad_vout_1/pad (sg13g2_IOPadOut30mA)
  -0.600    5.405   clock uncertainty
   0.139    5.544   clock reconvergence pessimism

   slow rise-edge launch: setup 0.690 ns, hold 0.270 ns
   slow fall-edge launch: setup 0.778 ns, hold 0.204 ns
   typ rise-edge launch: setup 0.771 ns, hold 0.509 ns
   typ fall-edge launch: setup 0.622 ns, hold 0.691 ns
   fast rise-edge launch: setup 0.811 ns, hold 0.673 ns
   fast fall-edge launch: setup 0.577 ns, hold 0.946 ns

The credit is 0.139 ns on the rising edge and 0.211 ns on the falling edge,
where the input pad is slower.

Layouts
-------

Each layout was built with ``make gds NUM_CORES=4`` and checked with
``signoff run signoff/mci_chip.toml --only slack,clocks,electrical``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
     - vid_clk port skew (ns)
   * - Freeze pass
     - muxes with the clock on the select
     - -0.632 / -0.228 / met
     - met
     - 0.590
   * - 1
     - launch registers, tree as built
     - 0.053 / 0.219 / 0.308
     - 0.535 / 0.688 / 0.797
     - 0.707
   * - 2
     - one clock branch for the stage, output nets held
     - 0.005 / 0.182 / 0.289
     - 0.620 / 0.736 / 0.828
     - 0.727
   * - 3
     - branch fed to put the registers about the vid_clk mean
     - 0.082 / 0.210 / 0.302
     - 0.689 / 0.780 / 0.861
     - 0.668
   * - 4
     - 0.3 ns more delay in the forwarded clock
     - 0.316 / 0.341 / 0.389
     - 0.357 / 0.618 / 0.746
     - 0.735

In layout 1 the tree put the forwarded clock's delay on a leaf 0.38 ns
earlier than some launch registers, the two paths parted 1.2 ns up the tree,
and repair put hold and rebuffering cells between the drive cells and the
pads. Layout 2 had one leaf net too long (233 ps of clock slew at typical),
and the registers 0.44 ns later than before. In layout 3 the common path
ended at the branch buffer (0.305 ns of credit), but the data was about
0.3 ns later than in the timing session, from the scan registers' slower
clock-to-output and the skew between leaves, so setup had 0.08 ns against
0.69 ns of hold. Layout 4 moves the clock by that much. Its slow setup path:

.. code-block:: text

   clkbuf_ddr_branch/X ... fall_launch/Q ... u_pad_vout_data_5.u_cell/pad
   0.316 slack (MET), output_setup/func/slow_1p08V_125C

What fails
----------

In layout 4 the clocks check fails on the vid_clk port skew, 0.735 ns
against 0.6. The mean of all vid_clk sinks came out at 2.958 ns, and the
falling-edge capture registers of u_ddr_next and u_ddr_prev lie up to 0.74 ns
above it, as in every layout of this series (0.64 to 0.68 ns in layouts 1 to
3), while the freeze pass had 0.59 ns. In layout 4 the rising-edge launch
registers also came out 0.64 ns under the mean: the hook aims with the
flow's placement estimate, which put them 0.3 ns later than sign-off does.
The slack check also fails on test-mode hold in the west strip (-0.143 ns at
slow, u_fifo_prev to the line writer), which layout 3 did not have and which
the stage does not touch. The electrical check fails only on the pending
capacitance row, since none of these layouts has those three buffers.

Not run here: the whole sign-off, the gate-level runs, equivalence, the scan
shift simulation and the four-state reset check on the layout netlist. The
bench (17 of 17) and the four-state reset check on the RTL pass after each
RTL change.

Drive cells beside their pads
-----------------------------

Finding O9 of the stage's review asked whether a drive cell could stand far
from its pad. On the layout of commit 2388ab3 ten of the twelve drive cells
are within 230 um of their pads, but the ``vout_ctl`` bit's cells sit at the
lower edge of the ``east_output`` region, 900 um below its pad at y 2,304 um,
and the held net from its drive cell runs that far. A trial placed each bit's
launch registers, delay, XOR and drive cell side by side on the row nearest
its pad, after global placement. Partial sign-off (slack, clocks, electrical)
on that layout failed:

.. code-block:: text

    fail output_setup/func/slow_1p08V_125C: -0.010139 ns (at least 0),
      u_core.u_ddr_out.g_bit[2].rise_launch$_DFF_PN0_/Q to vout_data[2]
    fail port_skew/func/slow_1p08V_125C/vid_clk: 0.63332 ns (at most 0.6),
      u_core.u_ddr_next.fall_capture[7]$_DFF_NN0_/CLK at 3.82, mean 3.186;
      1 of 76 port registers over

With the bits spread over 870 um of the east edge, the stage's branch buffer
drives three leaves far apart (153 fF) and the common path ends earlier. The
launch registers' clocks also arrive earlier, which lowers the mean of the
port registers, so a falling-edge capture flop of the next stream ends up
0.63 ns over it. The clustered
placement stays, and O9 stays open. A stage spread along its pads would need
its own branch per group of pads, balanced again against the port-skew limit.

Held launch nets
----------------

Finding O1 of the stage's review: the nets from the launch registers were
not held. On the release 1.1 layout (commit 71f869d) repair had put hold
cells on every one of them, ahead of the delay cell or the XOR: on bit 8,
``sg13g2_buf_1`` and ``sg13g2_dlygate4sd2_1`` (0.44 ns at the slow corner)
before the rising delay cell, and ``sg13g2_dlygate4sd3_1`` and
``sg13g2_buf_2`` (0.73 ns) before the XOR on the falling path. These cells
came from the flow's hold repairs; which repair step added each, and for
which endpoints, was not traced. With them each edge's window sat late:
0.051 ns of setup against 0.81 ns of hold on the falling edge of bit 8 at
the slow corner, where sign-off's smallest output hold was 0.456 ns.

The change (RTL and clock-tree step; the reason is finding O1 and the
0.051 ns output setup of release 1.1):

* ``ddr_out``: the rising delay cell is ``sg13g2_dlygate4sd3_1`` (was
  ``sg13g2_dlygate4sd2_1``), and a ``sg13g2_dlygate4sd2_1`` now stands after
  each falling register. The sizes come from the release 1.1 windows: less
  the repair's cells, the rising edge would have had 0.60 ns of setup and
  0.21 ns of hold at the slow corner and the falling edge 0.78 and 0.08 ns;
  the two cells move each by about 0.27 and 0.33 ns towards the middle.
* The clock-tree step puts each launch register's other loads (the XOR
  ahead of the other register and the next scan input) behind one
  ``sg13g2_buf_1`` and holds the net from the register to its delay cell
  (FLW-0777), and ``ddr_keep.tcl`` holds the new delay cells with the others
  (48 cells).
* Finding O4: the clock-tree step stops (FLW-0778) unless each falling
  register's clock pin is driven by an inverter that drives that pin alone.
  A timing session on the placed database of this branch found all 11; with
  one falling register moved onto the net above its inverter, the step's
  code stopped with FLW-0778.

The ECO stage then stopped on the first layout: repair had put a capture-mode
hold buffer (``hold24298``) in an inner-row gap, under the partial blockage,
where the legalizer places no cell, and legalization took it 165 um away,
over the stage's limit of 40 um. The ECO stage now starts a new cell that
repair put over a macro or a blockage beside the nearest logic cell on its
nets (FLW-0791; 178 um for that buffer), and the limit counts from there.

Output margins in ns by corner, from a timing session with one corner loaded
on sign-off's database and extraction of each layout, worst of the ten data
bits and ``vout_ctl`` apart:

.. list-table::
   :header-rows: 1

   * - Corner, edge
     - Setup before, data / ctl
     - Hold before, data / ctl
     - Setup after, data / ctl
     - Hold after, data / ctl
   * - Slow, rising
     - 0.132 / 0.317
     - 0.632 / 0.482
     - 0.264 / 0.116
     - 0.537 / 0.654
   * - Slow, falling
     - 0.051 / 0.348
     - 0.695 / 0.456
     - 0.400 / 0.248
     - 0.460 / 0.568
   * - Typical, rising
     - 0.409 / 0.535
     - 0.735 / 0.645
     - 0.503 / 0.412
     - 0.670 / 0.751
   * - Typical, falling
     - 0.162 / 0.355
     - 1.002 / 0.855
     - 0.389 / 0.296
     - 0.845 / 0.918
   * - Fast, rising
     - 0.566 / 0.654
     - 0.829 / 0.772
     - 0.627 / 0.573
     - 0.784 / 0.843
   * - Fast, falling
     - 0.256 / 0.401
     - 1.155 / 1.056
     - 0.423 / 0.366
     - 1.044 / 1.096

The worst output setup rose from 0.051 to 0.116 ns at the slow corner. It is
now ``vout_ctl``'s rising edge: its drive cell stands about 900 um from its
pad (finding O9), so its data reaches the pin about 0.2 ns later than the
other bits', and before this change repair had padded that bit less. The data
bits have 0.26 ns or more.

Partial sign-off on the layout (``--only slack,clocks,electrical``) passed
all three: slack 51 of 51, clocks 18 of 18 (``vid_clk`` port skew 0.548 ns
at slow, 0.526 at release 1.1), electrical 28 of 28; worst setup 0.116 ns,
worst hold 0.088 ns (capture and function modes at fast, in the output
FIFO). A second build from the same commit gave the same DEF and the same
figures. Sign-off's bench (17 of 17), coverage and mutant checks passed on
the changed RTL; equivalence, the gate-level runs and the rest of sign-off
are in the release run.
