Release 2.0
===========

Release 2.0 is ``make signoff`` at commit 099d516 (tag ``v2.0``), run from a
clean clone with ``build/`` an empty folder, at the default 8 threads. It
built the netlist, the layout and the GDS with seal ring and fill, ran the
whole sign-off with ``--record``, then the project's own checks, the reports
and the hand-off views. The run took 1 h 47 min of wall time; ``make``
exited with status 2, because the own power check fails on pass-through as
listed below.

It carries the cuts of the power budget (``doc/power_budget.rst``), which
was drawn up from release 1.2's breakdown for the pass-through target:

* RTL: in pass-through the tile skips join and blend, which sit on a branch
  of the mix root that convert mode opens; the output FIFO's data inputs are
  isolated by quarter; the sequencer's counters take the clock through local
  gates (commit 4ee5396). The power-mode checks bound to the clock gates now
  also hold the join and blend gates and the compensated stages' enables
  low outside convert mode.
* Layout: the core's root gates are fixed beside the core clock pad; the
  TopMetal1 straps keep out of the lane between the west strip and the
  first RAM column; the ``vout_ctl`` bit is placed next to its pad (finding
  O9); the clock-tree step moves late falling-edge capture flops up their
  branch; and the ECO stage pads hold in every mode to 0.1 ns.

The changed architecture was reviewed from the requirements and the changed
sections of the specification (``doc/design_review.rst``, findings P1 to
P12). The bench, the gate-level runs, equivalence, the reset runs and the
four-state check below cover the RTL change.

Verdict
-------

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 19 s
    PASS  bench        17 of 17 items passed, 44 s
    PASS  placement    3 of 3 items passed, 60 s
    PASS  antenna      1 of 1 items passed, 116 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  parasitics   3 of 3 items passed, 137 s
    PASS  electrical   28 of 28 items passed, 145 s
    PASS  crossings    10 of 10 items passed, 146 s
    PASS  slack        51 of 51 items passed, 147 s
    PASS  corners      15 of 15 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 157 s
    PASS  exceptions   3 of 3 items passed, 185 s
    PASS  constrained  26 of 26 items passed, 185 s
    PASS  clocks       18 of 18 items passed, 187 s
    PASS  gatesim      24 of 24 items passed, 188 s
    PASS  sdc          34 of 34 items passed, 190 s
    PASS  grid         11 of 11 items passed, 228 s
    PASS  power        5 of 5 items passed, 264 s
    PASS  macros       11 of 11 items passed, 346 s
    PASS  mutants      2 of 2 items passed, 346 s
    PASS  ir           2 of 2 items passed, 909 s
    PASS  rtl          7 of 7 items passed, 1008 s
    PASS  routing      4 of 4 items passed, 1652 s
    PASS  lvs          25 of 25 items passed, 2150 s
    PASS  drc          3 of 3 items passed, 5125 s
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
    check_signal_layers: 47020 signal nets, 786533 wire segments, top layer Metal5
    check_signal_layers: PASS
    Gated flops: 7636 of 7898 (96.7%, limit 90%)
    MISS passthrough: standard cells at 43.9% of full load, limit 40%
    MISS passthrough_next: standard cells at 46.7% of full load, limit 40%
    POWER FAIL
    rail	nodes	worst_mv	worst_pct	x_um	y_um	verdict
    VDD	346478	2.990	0.2492	1469.7	2245.8	met
    VSS	346464	2.339	0.1949	1468.3	2249.5	met

The scan shift ran chains of 1954, 1975, 1974 and 1975 cycles, and the
four-state runs had 0 unknown of 63 signals (RTL) and of 143 (final netlist)
over 750 samples. Full load came to 18.161 mW of standard cells, idle to
1.962 mW (10.8%) and stopping to 1.958 mW (10.8%); no RAM was enabled in
idle, and no RAM of the other frame in either pass-through run. The hand-off
views were each read back, and all 18 mode and corner slacks of the
read-back agree with sign-off's. ``make ir`` read 2.990 mV on ``VDD``,
1.25 times sign-off's 2.39 mV.

Global routing ended 11 tracks over the adjusted capacity by the flow's
judge, none short of tracks. The layout is the same DEF as that of the
partial sign-off made on the same commit before the release run.

Difference from release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (3d334ce)
     - Release 2.0 (099d516)
   * - Video output setup, slow / typical / fast (ns)
     - 0.116 / 0.296 / 0.366
     - 0.179 / 0.296 / 0.364
   * - Video output hold, slow / typical / fast (ns)
     - 0.460 / 0.670 / 0.784
     - 0.521 / 0.695 / 0.802
   * - Worst hold slack (ns)
     - 0.088 (every mode, fast)
     - 0.134 (every mode, fast)
   * - vid_clk port skew, slow (ns)
     - 0.548
     - 0.409
   * - Global routing over the adjusted capacity (tracks)
     - 15
     - 11
   * - Cells at synthesis
     - 31,255
     - 31,423
   * - Logic cells, buffers and ties aside
     - 28,359
     - 28,698
   * - Cell area (um2)
     - 838962
     - 848214
   * - Utilization (%)
     - 52.9
     - 53.0
   * - Wire length (m)
     - 4.52
     - 4.42
   * - Sign-off power (mW)
     - 75.2
     - 74.6
   * - IR drop, sign-off (%)
     - 0.162
     - 0.199
   * - Full-load standard-cell power (mW)
     - 18.745
     - 18.161
   * - Idle standard-cell power (% of full load)
     - 11.7
     - 10.8
   * - Pass-through, previous and next frame (%)
     - 49.7 and 51.3
     - 43.9 and 46.7
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Branch coverage (%)
     - 100.0
     - 99.0
   * - Checks passing
     - 29 (PASS)
     - 29 (PASS)

Every README margin is wider than at release 1.2 but that of the IR drop,
which remains eight times inside its limit. The cell area grew by the 2,273
hold cells of the ECO stage, less what the RTL change took out.

Layouts before the release
--------------------------

Each layout below was built with ``make gds`` at 8 threads from the RTL of
commit 4ee5396 and judged by a partial sign-off (slack, clocks, electrical)
and, where named, ``make power``. Rows of ``runs/runs.csv`` give them by name.

.. list-table::
   :header-rows: 1

   * - Layout
     - Output setup, slow (ns)
     - Worst hold (ns)
     - vid_clk port skew (ns)
     - Overflow (tracks)
     - Kept
   * - Root gates at the pad, control bit left to the placer
     - 0.202
     - 0.092
     - 0.582
     - 15
     - no (control bit 130 um from its pad only by chance)
   * - Control bit placed level with ``vout_data_6``
     - 0.120
     - 0.022
     - 0.867 (fails)
     - 21
     - no
   * - Control bit placed next to its pad
     - 0.175
     - 0.050
     - 0.836 (fails)
     - 20
     - step kept
   * - With the straps out of the lane
     - 0.186
     - 0.022
     - 0.613 (fails)
     - 9
     - straps kept
   * - With the capture step and hold padded in every mode (release)
     - 0.179
     - 0.134
     - 0.409
     - 11
     - yes

The first layout met every check, but its margins (port skew 0.018 ns, hold
0.092 ns) rested on where the placer happened to put the control bit and the
capture flops' leaves. The three that failed the port skew each had one or
four late falling-edge capture flops, which the clock-tree step now moves up
their branch (``runs/capture_clocks.rst``), and their worst hold came from
the functional and test modes at the fast corner, which the ECO stage now
pads to 0.1 ns (``runs/eco.rst``).

What is left
------------

* Pass-through stays at 43.9% and 46.7% against 40% (``runs/passthrough_power.rst``,
  section Release 2.0). The next-frame run is higher because the next-frame
  tree runs from the north clock pad to the south bank.
* Global routing ends 11 tracks over the adjusted capacity, against none
  (``runs/global_route_overflow.rst``, section Release 2.0).
* Four branches are not reached by the bench (99.0%): the next frame's select
  in the join stage and the non-convert arm of the output writer's C8 word,
  which serve only a pair still in C6 to C8 when convert mode ends, and two
  in the sequencer. The first two are the drain case of finding P4, which
  legal operation never reaches. The two in the sequencer are the hold arms
  of the tile counters and of the count of fetched lines, which their local
  gates now clock only in a cycle in which one of the other arms is taken.
* Not run: a ``--release`` sign-off, in which the second bench would not
  count (at release 1.2 mutants fell to 23 of 30 there).

Commits after 099d516 change documents and records, and two flow scripts:
the global-route judge takes hold at 0 ns again (release 2.0 had loosened it
to -0.02 ns; its layout reads 0.044 ns there), and the clock-tree step sets
the half period of vid_clk once. ``make gds`` at that commit gave the same
final DEF as the release run.
