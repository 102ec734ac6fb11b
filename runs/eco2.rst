ECO 2: spare-cell groups on release 2.1's layout
================================================

Release 2.2 adds groups of spare cells to release 2.1's routed layout, so
that a later fix can be made in metal alone. Release 2.2 has exactly release
2.1's function: sign-off runs the first ECO's patched copy, its bench and its
resynthesized netlist again. No placed cell moves, no clock tree changes and
no logic changes. The plan, the mix and the reach rule are in the
specification (Floorplan, spare cells).

The stage (``make eco2-gds``) starts from release 2.1's final database as
``make eco1-gds`` builds it. Its steps are the plan and placement
(``flow/eco_spares.tcl`` with ``flow/spare_plan.py``), the tie nets routed
alone in a scratch session (``flow/eco_spares_route.tcl``) and spliced into
the placed DEF (``flow/def_splice.py``), then the noise mend, antennas,
extraction and timing against release 2.1 (``flow/eco_spares_finish.tcl``),
and last the final views, GDS with seal ring and fill, and the pictures. The
procedures that the first ECO's stage also needs are in
``flow/eco_common.tcl``, since ``flow/eco_limit.tcl`` stays as it is. The
figures below are those of the stage at commit d71357d, whose final DEF has
the checksum ``03e13676``. The release run is recorded in
``release_2.2.rst``.

Plan and placement
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard-cell area of release 2.1, budget at 3%
     - 848,606 um2, 25,458 um2 (86 groups of 295.7 um2)
   * - Groups, cells, area
     - 85, 1,785 (170 flops), 25,139 um2 (2.96%)
   * - Registers, worst distance to a spare flop
     - 7,900, 199.2 um, none beyond 200 um
   * - RAM enable pins, worst distance
     - 42, 178.5 um
   * - Candidate centres on the 10 um grid
     - 31,272 clear of blockages and macros, 3,017 more left out by the
       port-register guard, 306 tried and rejected for want of free sites
   * - Displaced
     - 2,085 filler cells and 1,740 decaps (0.8% of 208,928), gaps filled
       again with plain fill
   * - Start cells moved
     - none (the spares are put on free sites directly, and the start cells
       are locked while the gaps are filled)

The greedy cover places the group that brings the most uncovered registers
and RAM enable pins within reach, and judges them from the placed flops, so
the 200 um rule holds on the layout and not only on the plan. The spare check
(``make eco2-check-spares``) reads the final DEF and netlist again and
passes: every group complete within a box of at most 29.8 um, every input on
its group's tie net, every output open, no spare on a chain or a clock net.

Tie nets
--------

The 510 tie nets are routed in a scratch session from the placed DEF. Every
other signal net there becomes a special net whose wires copy its routing, so
that the router sees them as fixed shapes and cannot move them. Only the
wiring of the nets that the session may change is spliced back into the
placed DEF, and the splice checks that every other net's lines are unchanged.

With every net held, the router stopped before routing:

::

    [ERROR DRT-0073] No access point for spare_g00_tielo0/L_LO (sg13g2_tielo). 253 pins have none
    ... Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

Held Metal2 wires cross 253 of the spare pins, so they cannot be reached
unless those wires move. The stage therefore releases to the router every
signal net with a Metal1 or Metal2 wire within 0.3 um of a spare pin. Clock
nets and the nets of the port registers stay held. The first time, 26 clock
nets lay beside spare pins and 10 clock leaves were rerouted, so the plan now
keeps spare cells off clock wires on Metal1 and Metal2, and no clock net is
released. The router rips up a released net only where a new wire conflicts
with it:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - Tie nets routed
     - 510
   * - Released beside spare pins
     - 573
   * - Released and rerouted
     - 239: 149 data, 40 scan links, 21 scan-enable branches, 15 on reset
       pins, 12 to RAM inputs, 2 clock-gate enables
   * - Clock nets rerouted
     - none in this step

The scratch session's DRC report has 1,438 markers, all on held nets'
copies (off-grid centre lines and short patches where a copied wire's
extension or patch differs from the original by one unit) and none on a
spliced net, which the splice checks. Sign-off's DRC judges the real layout.

Because holding every net failed, the stage also keeps a guard distance, as
the plan's review asked for. No group's box comes within 10 um of a DDR
capture or launch register or its pad-side buffer, or within 5 um of the
wires of their clock, data and launch nets (nets of 16 pins or fewer). A
first try with 20 um and 10 um, and with every net of those registers
guarded, also kept groups away from the reset and scan-enable trees that
reach them, and left 48 registers of the west strip beyond 200 um (258 um
at worst). The guard now covers the clock, data and output pins only.

Noise into asynchronous pins
----------------------------

The stage reports crosstalk onto set, reset and RAM pins at every corner of
its extracted layout, and mends each net at risk before its timing check
(tool commands in ``tools/``). Release 2.1's layout has 2 nets at risk at
slow and 1 at typical. The layout with spares had 3:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins at risk
     - Corners
     - Mend
   * - ``net22207``
     - ``RESET_B`` of ``u_fifo_prev.write_gray[0]``, ``[1]``
     - slow
     - ``noise_buffer1`` (``sg13g2_buf_4``) at the pins
   * - ``net14553``
     - ``RESET_B`` of ``u_ddr_next.rise_capture[7]``, ``fall_capture[7]``
     - slow
     - ``noise_buffer2``, 28 um from the repair's place
   * - ``net22198``
     - ``RESET_B`` of ``u_rx_next.line_index[4]``
     - slow, typical
     - ``noise_buffer3`` ahead of ``load_slew22253``

After the mend no net is at risk at any corner. The three buffers are counted
apart from the spares. No start or spare cell moved, and the wiring of 8 nets
changed: the three mended nets, the three new ones, ``u_core.u_datapath._0631_``
and the clock leaf ``clknet_leaf_38_u_core__3639_``, which the router moved by
about 1 um. The spare check lists that leaf as the one clock net whose wiring
differs from release 2.1. A first version of the mend routed with the
router's own edit-following command, which left its estimates on the pad
nets: 135 new slew and capacitance violations at the ports and shift setup
of 0.46 ns at slow. The incremental global and detailed route gives neither.
A second version routed with no signal layers set, so the mend now reads the
flow's layers (Metal2 to Metal5) first.

Timing against release 2.1
--------------------------

Worst slack of the stage's own timing on each extracted layout, in ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Release 2.1
     - Release 2.2
   * - func, slow, setup
     - 0.1792
     - 0.1792
   * - func, fast, hold
     - 0.1339
     - 0.1347
   * - capture and shift, fast, hold
     - 0.1339
     - 0.1347
   * - capture, slow, setup
     - 3.7045
     - 3.7045

The functional setup at slow and the hold at fast in every mode, the
chip's thinnest margins, may lose nothing, and lose nothing. The setup of
the capture and shift modes at slow lost 0.09 ps (3.704547 to 3.704461 ns
and 3.704340 to 3.704254 ns), within the 0.5 ps that the stage allows
elsewhere. Every other mode and corner is unchanged, no slew, capacitance
or fanout violation is new, and no antenna rule is broken.

Sign-off of the same layout in the release run (``release_2.2.rst``) gave a
worst setup of 0.17948 ns at ``vout_ctl`` (release 2.1: 0.17948 ns), a worst
hold of 0.13479 ns (0.13397 ns) and a vid_clk port skew of 0.41028 ns
(0.40905 ns). The skew's 1.2 ps comes from the next frame's capture branch in
the west strip, beside the noise mend's new nets, as that record shows.

Sign-off also shows four smaller slacks lower than release 2.1's, none of
them a margin of the README:

.. list-table::
   :header-rows: 1

   * - Check (sign-off)
     - Release 2.1
     - Release 2.2
     - Path and cause
   * - removal, func, slow
     - 0.87841 ns
     - 0.87404 ns
     - ``u_reset_fifo_core.stage_2`` to ``u_fifo_prev.read_gray[0]``
       ``RESET_B``; the reset tree of ``u_fifo_prev`` now has
       ``noise_buffer1`` on ``net22207``
   * - removal, func, typical
     - 0.48779 ns
     - 0.48524 ns
     - the same path
   * - recovery, func, slow
     - 3.3671 ns
     - 3.3668 ns
     - ``u_reset_core.stage_2`` to ``u_next_ram_5.read_done`` ``RESET_B``
   * - output setup, shift, slow
     - 3.7045 ns
     - 3.7044 ns
     - ``u_spi.miso_bit`` to ``spi_miso``

Trial sign-offs
---------------

Two partial sign-off runs of ``mci_chip_eco2`` judged trial layouts before the
release run. On the first (82 groups, no guard, no noise mend), structure,
equivalence, slack, electrical, gate-level bench, constrained, clocks and
power passed, and the frozen logic and clock-tree items failed only on the
164 spare flops, each reported as an added register and clock sink. That
decided the ``except`` of ``[frozen]``. Its output setup was 0.17944 ns,
0.04 ps under release 2.1's, and its vid_clk port skew 0.4091 ns; the guard
around the port registers followed. On the second (85 groups, guard and
noise mend), every check that it ran passed, frozen included with the
``except``; it was stopped during the routing check, which the release run
then passed.

Own checks that know spares
---------------------------

The scan shift counts every ``sg13g2_sdf*`` instance as a chain flop, and the
gating trace stopped at a clock tied to a tie cell, so both now recognise
spares by name. The scan check still fails if a spare flop is listed in the
chain file, lies on a chain, takes its scan or data input from a chain, or
drives a chain's scan input. The gated share is given with spare flops
counted as ungated and without them, and both must reach 90%. A flop other
than a spare with a tied clock still stops the trace.

On releases 2.0 and 2.1, which have no spares, both scripts give the figures
of the unchanged scripts: chains of 1954, 1975, 1974 and 1975 flops (7,898 in
the chain file) and 7,636 of 7,898 flops gated (96.7%). Their bad cases still
fail: the cut chain link (``make scan-sim-cut``) and the bypassed clock gate
(87.4% gated). Two new bad cases fail on every layout: a spare flop put into
a chain link (``make scan-sim-spare``, which also fails on release 2.2's
layout) and a flop with a tied clock (``make power-gating`` with
``POWER_TIE``). ``make eco2-bad-inputs`` runs them on release 2.2's layout.

Power
-----

The spares add leakage only: their clocks are tied low and every input is
constant. ``make eco2-power`` on the release 2.2 layout against release 2.1's
figures (``release_2.1.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Full-load standard-cell power (workload)
     - 18.174 mW
     - 18.177 mW
   * - Idle, no RAM enabled
     - 1.962 mW, 10.8%
     - 1.961 mW, 10.8%
   * - Pass-through, previous and next frame
     - 43.9%, 46.7%
     - 43.9%, 46.7% (7.980 and 8.488 mW)
   * - Gated flops
     - 96.7% (7,636 of 7,898)
     - 94.6% with the 170 spare flops counted as ungated (7,636 of 8,068),
       96.7% without them
   * - Static IR drop at 1.25 times full load, VDD and VSS
     - 2.991 and 2.340 mV
     - 2.991 and 2.342 mV

The idle figure falls by 1 uW because 1,740 decaps left, which leak more
than the spares that took their sites. The pass-through target stays missed,
as listed in ``signoff/pending``.

What failed or was left out
---------------------------

- Holding every other net failed on pin access (253 spare pins), so 573 nets
  beside spare pins were released and 239 of them rerouted. The clock nets
  and the port registers' nets stayed held, and a guard keeps the groups off
  those registers. Timing shows no loss, but the reroutes are more than a
  metal-only change of this kind should need, and a later ECO that uses the
  spares will release its own neighbours the same way.
- The noise mend moved one clock leaf (``clknet_leaf_38_u_core__3639_``) by
  about 1 um.
- The scratch session's DRC markers on held nets' copies are not judged by
  the stage; the splice fails on any marker that touches a spliced net, and
  sign-off's DRC judges the final GDS.
- The spare list's reach figures are Manhattan distances from the group's
  centre, not routed lengths, and a new flop's timing is not checked until
  the change that uses it.
