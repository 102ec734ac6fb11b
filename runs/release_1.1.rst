Release 1.1
===========

Release 1.1 is ``make signoff`` at commit 71f869d (tag ``v1.1``), run from a
clean clone with ``build/`` an empty folder, at the default 8 threads. It
built the netlist, the layout and the GDS with seal ring and fill, ran the
whole sign-off with ``--record``, then the project's own checks, the reports
and the hand-off views. The run took 1 h 54 min of wall time; ``make`` exited
with status 2, because the own power check fails on pass-through as listed
below.

Against release 1.0 it has the floorplan keep-outs and region growth of
``global_route_overflow.rst``, global routing without timing, two buffers per
rising-edge video capture flop (``capture_clocks.rst``) and hold repair in the
test modes in the ECO stage (``eco.rst``). The RTL is unchanged.

Verdict
-------

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  bench        17 of 17 items passed, 28 s
    PASS  placement    3 of 3 items passed, 58 s
    PASS  antenna      1 of 1 items passed, 60 s
    PASS  coverage     3 of 3 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  parasitics   3 of 3 items passed, 152 s
    PASS  electrical   28 of 28 items passed, 161 s
    PASS  slack        51 of 51 items passed, 165 s
    PASS  crossings    10 of 10 items passed, 166 s
    PASS  corners      15 of 15 items passed, 170 s
    PASS  grid         11 of 11 items passed, 216 s
    PASS  constrained  26 of 26 items passed, 216 s
    PASS  clocks       18 of 18 items passed, 216 s
    PASS  exceptions   3 of 3 items passed, 219 s
    PASS  sdc          34 of 34 items passed, 219 s
    PASS  gatesim      24 of 24 items passed, 238 s
    PASS  macros       11 of 11 items passed, 248 s
    PASS  power        5 of 5 items passed, 300 s
    PASS  mutants      2 of 2 items passed, 368 s
    PASS  ir           2 of 2 items passed, 916 s
    PASS  rtl          7 of 7 items passed, 1008 s
    PASS  routing      4 of 4 items passed, 1739 s
    PASS  lvs          25 of 25 items passed, 2374 s
    PASS  drc          3 of 3 items passed, 5262 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mci_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every sign-off check passes. The two rows of ``signoff/pending`` are the
project's own, which sign-off does not judge: pass-through power and
global-route overflow (14 tracks over the adjusted capacity on 13 gcell
edges, all with free tracks). Both are targets of the requirements, so the
chip is not signed off against them although sign-off passes.

Own checks
----------

.. code-block:: text

    SCAN-SHIFT PASS
    RESET-X PASS
    RESET-X PASS
    check_signal_layers: 46630 signal nets, 796788 wire segments, top layer Metal5
    check_signal_layers: PASS
    Gated flops: 7633 of 7895 (96.7%), limit 90%
    MISS passthrough: standard cells at 49.6% of full load, limit 40%
    MISS passthrough_next: standard cells at 51.7% of full load, limit 40%
    POWER FAIL
    rail	nodes	worst_mv	worst_pct	x_um	y_um	verdict
    VDD	307908	9.611	0.8009	3306.3	1753.0	met
    VSS	307894	7.092	0.5910	3295.7	1753.0	met

The scan shift ran chains of 1953, 1974, 1974 and 1974 cycles, and the
four-state runs had 0 unknown of 63 signals (RTL) and of 143 (final netlist)
over 750 samples. Idle and stopping came to 11.8% of full load (limit 12%).
The hand-off views were each read back, and all 18 mode and corner slacks of
the read-back agree with sign-off's (``build/handoff/check/timing.rpt``).

The IR figure of the release run comes from the script of that commit, whose
solver took its own currents. Commit f1c5878 runs the solver without the
timing libraries; on a rebuild of this layout it reads 2.355 mV (0.20%) on
``VDD`` and 1.948 mV (0.16%) on ``VSS``, 1.25 times sign-off's drop at every
node (the power document, Static IR drop).

Difference from release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (ef278a0)
     - Release 1.1 (71f869d)
   * - Global routing over the adjusted capacity (tracks)
     - 736
     - 14
   * - Setup slack, func slow (ns)
     - 0.052
     - 0.051
   * - Worst hold slack (ns)
     - 0.004 (shift and capture, fast)
     - 0.086 (every mode, fast)
   * - vid_clk port skew, slow (ns)
     - 0.596
     - 0.526
   * - Cell area (um2)
     - 833646
     - 845706
   * - Utilization (%)
     - 52.8
     - 53.0
   * - Wire length (m)
     - 4.68
     - 4.59
   * - Sign-off power (mW)
     - 75.2
     - 75.3
   * - IR drop, sign-off (%)
     - 0.161
     - 0.157
   * - Idle standard-cell power (% of full load)
     - 11.2
     - 11.8
   * - Pass-through, previous and next frame (%)
     - 49.0 and 51.2
     - 49.6 and 51.7
   * - Checks passing
     - 29 (PASS)
     - 29 (PASS)

Idle lost 0.6 points of its margin. Its standard-cell power rose from 2.09
to 2.23 mW: the free branches of the core and video trees by 0.063 and
0.025 mW, which the new placement rebuilt, and the units by 0.05 mW. The 48
capture buffers draw almost nothing in idle (5 nW). The cause inside the free
branches was not traced further. What was not run: a ``--release`` sign-off, in which the second bench
would not count and mutants would fall to 23 of 30.
