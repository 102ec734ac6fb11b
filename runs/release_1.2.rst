Release 1.2
===========

Release 1.2 is ``make signoff`` at commit 3d334ce (tag ``v1.2``), run from a
clean clone with ``build/`` an empty folder, at the default 8 threads. It
built the netlist, the layout and the GDS with seal ring and fill, ran the
whole sign-off with ``--record``, then the project's own checks, the reports
and the hand-off views. The run took 1 h 54 min of wall time; ``make`` exited
with status 2, because the own power check fails on pass-through as listed
below.

Against release 1.1 it changes the DDR output stage and two flow steps
(``ddr_output.rst``, section Held launch nets): the rising-edge delay cell is
``sg13g2_dlygate4sd3_1`` and a ``sg13g2_dlygate4sd2_1`` follows each
falling-edge register (an RTL change, for finding O1 of the stage's review
and the 0.051 ns output setup of release 1.1); the clock-tree step puts each
launch register's other loads behind one buffer, holds the net to its delay
cell and checks each falling register's clock inverter (O4); and the ECO
stage starts a new cell that repair put over a macro or a blockage beside
the nearest logic cell on its nets. The bench, the gate-level runs and
equivalence below cover the RTL change.

Verdict
-------

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 19 s
    PASS  bench        17 of 17 items passed, 29 s
    PASS  antenna      1 of 1 items passed, 51 s
    PASS  placement    3 of 3 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 117 s
    PASS  parasitics   3 of 3 items passed, 127 s
    PASS  electrical   28 of 28 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  crossings    10 of 10 items passed, 137 s
    PASS  slack        51 of 51 items passed, 137 s
    PASS  corners      15 of 15 items passed, 139 s
    PASS  constrained  26 of 26 items passed, 175 s
    PASS  clocks       18 of 18 items passed, 175 s
    PASS  grid         11 of 11 items passed, 176 s
    PASS  exceptions   3 of 3 items passed, 177 s
    PASS  sdc          34 of 34 items passed, 177 s
    PASS  gatesim      24 of 24 items passed, 197 s
    PASS  macros       11 of 11 items passed, 197 s
    PASS  power        5 of 5 items passed, 252 s
    PASS  mutants      2 of 2 items passed, 319 s
    PASS  ir           2 of 2 items passed, 898 s
    PASS  rtl          7 of 7 items passed, 1052 s
    PASS  routing      4 of 4 items passed, 1972 s
    PASS  lvs          25 of 25 items passed, 2421 s
    PASS  drc          3 of 3 items passed, 5234 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mci_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every sign-off check passes. The two rows of ``signoff/pending`` are the
project's own, which sign-off does not judge: pass-through power and
global-route overflow. Both are targets of the requirements, so the chip is
not signed off against them although sign-off passes.

Own checks
----------

.. code-block:: text

    SCAN-SHIFT PASS
    RESET-X PASS
    RESET-X PASS
    check_signal_layers: 45647 signal nets, 777264 wire segments, top layer Metal5
    check_signal_layers: PASS
    Gated flops: 7633 of 7895 (96.7%, limit 90%)
    MISS passthrough: standard cells at 49.7% of full load, limit 40%
    MISS passthrough_next: standard cells at 51.3% of full load, limit 40%
    POWER FAIL
    rail	nodes	worst_mv	worst_pct	x_um	y_um	verdict
    VDD	304179	2.430	0.2025	1430.2	1005.0	met
    VSS	304165	2.075	0.1729	1467.3	1001.5	met

The scan shift ran chains of 1952, 1974, 1974 and 1974 cycles, and the
four-state runs had 0 unknown of 63 signals (RTL) and of 143 (final netlist)
over 750 samples. Idle and stopping came to 11.7% of full load (2.198 and
2.194 of 18.745 mW; limit 12%). The hand-off views were each read back, and
all 18 mode and corner slacks of the read-back agree with sign-off's
(``build/handoff/check/timing.rpt``). ``make ir`` ran with the script of
commit f1c5878 (the solver without the timing libraries): 2.430 mV on
``VDD``, 1.25 times sign-off's 1.944 mV.

Global routing ended 15 tracks over the adjusted capacity by the flow's
judge, with 13 gcell edges in the congestion report, one or two tracks each
and none short of tracks: at the west ends of the RAM rows (x 518 to 533 um),
at the west edge of the east region (x 2,981 um) and once at an inner-row
gap.

Difference from release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (71f869d)
     - Release 1.2 (3d334ce)
   * - Video output setup, slow / typical / fast (ns)
     - 0.051 / 0.162 / 0.256
     - 0.116 / 0.296 / 0.366
   * - Video output hold, slow / typical / fast (ns)
     - 0.456 / 0.645 / 0.772
     - 0.460 / 0.670 / 0.784
   * - Worst hold slack (ns)
     - 0.086 (every mode, fast)
     - 0.088 (every mode, fast)
   * - vid_clk port skew, slow (ns)
     - 0.526
     - 0.548
   * - Global routing over the adjusted capacity (tracks)
     - 14
     - 15
   * - Cells at synthesis
     - 31,191
     - 31,255
   * - Cell area (um2)
     - 845706
     - 838962
   * - Utilization (%)
     - 53.0
     - 52.9
   * - Wire length (m)
     - 4.59
     - 4.52
   * - Sign-off power (mW)
     - 75.3
     - 75.2
   * - IR drop, sign-off (%)
     - 0.157
     - 0.162
   * - Idle standard-cell power (% of full load)
     - 11.8
     - 11.7
   * - Pass-through, previous and next frame (%)
     - 49.6 and 51.7
     - 49.7 and 51.3
   * - Checks passing
     - 29 (PASS)
     - 29 (PASS)

The worst output setup is now ``vout_ctl``'s rising edge, whose drive cell
stands about 900 um from its pad (finding O9); the data bits have 0.26 ns or
more at the slow corner. The vid_clk port skew grew by 0.022 ns with the new
placement, and its margin is 0.052 ns. What was not run: a ``--release``
sign-off, in which the second bench would not count and mutants would fall
to 23 of 30.

Commits after 3d334ce change documents and records, a comment in
``flow/regions.tcl`` (no command), and the ECO stage's slack check, which
now stops on any worst slack that turns negative (commit 66373bc). The
release layout passes that check: its ECO stage run again at 66373bc gave
the same slacks and the same DEF.
