Release 2.2
===========

Release 2.2 is ``make signoff`` at commit d71357d (tag ``v2.2``), run from a
clean clone with ``build/`` an empty folder, at the default 8 threads. It is
the chip as handed off: release 2.1's routed layout with 85 groups of spare
cells (``eco2.rst``). ``make signoff`` builds releases 2.0, 2.1 and 2.2 to GDS
from the frozen sources and the two ECO stages, signs off ``mci_chip_eco2``
(release 2.2) in full, and runs every own check, report and hand-off view on
its layout. Releases 2.0 and 2.1 keep their release runs
(``release_2.0.rst``, ``release_2.1.rst``) and their own targets
(``make signoff-2.0``, ``make signoff-2.1``).

Release run at d71357d
----------------------

The clone was made at 07:36. Release 2.0's GDS was built by 07:41, release
2.1's by 07:43 and release 2.2's by 07:46, and the patched copy was
resynthesized by 07:47. The final DEFs have the checksums of the releases:

.. code-block:: text

    d099ed508ce0d8aa2f2234f5a40a6940  build/mci_chip/final/mci_chip.def
    bbf72e10de9494295847b7fa8829dcdf  build/mci_chip_eco1/final/mci_chip.def
    03e1367610654151a60e80eb32ca0c3d  build/mci_chip_eco2/final/mci_chip.def

so ``make gds`` and ``make eco1-gds`` still give releases 2.0 and 2.1 byte for
byte, and release 2.2's layout is the one of the stage's record. The whole
sign-off of ``mci_chip_eco2`` ended **SIGNOFF PASS** after 96 minutes, DRC
taking 5228 s of it:

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  bench        17 of 17 items passed, 63 s
    PASS  placement    3 of 3 items passed, 79 s
    PASS  antenna      1 of 1 items passed, 123 s
    PASS  parasitics   3 of 3 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  electrical   28 of 28 items passed, 164 s
    PASS  slack        51 of 51 items passed, 172 s
    PASS  crossings    10 of 10 items passed, 172 s
    PASS  corners      15 of 15 items passed, 178 s
    PASS  grid         11 of 11 items passed, 194 s
    PASS  gatesim      24 of 24 items passed, 195 s
    PASS  constrained  26 of 26 items passed, 196 s
    PASS  clocks       18 of 18 items passed, 196 s
    PASS  sdc          34 of 34 items passed, 197 s
    PASS  exceptions   3 of 3 items passed, 198 s
    PASS  power        5 of 5 items passed, 244 s
    PASS  mutants      2 of 2 items passed, 247 s
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  macros       11 of 11 items passed, 260 s
    PASS  frozen       8 of 8 items passed, 267 s
            note: clock_tree: frozen.except allows 170 changes
            note: logic: frozen.except allows 170 changes
    PASS  ir           2 of 2 items passed, 951 s
    PASS  rtl          7 of 7 items passed, 1036 s
    PASS  routing      4 of 4 items passed, 1588 s
    PASS  lvs          25 of 25 items passed, 2044 s
    PASS  drc          3 of 3 items passed, 5228 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
            note: cells_added = 1788, with no bound
            note: cells_resized = 0, with no bound
            note: nets_rerouted = 756, with no bound
    PASS  faults       2 of 2 items passed, 20 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mci_chip_eco2: 31 passed; not applicable: rebuilt, levels, record

The logic and clock-tree items of ``[frozen]`` count each of the 170 spare
flops as an added register and clock sink, and ``except`` lists exactly
those, so every other start cell, connection and clock sink is as in release
2.1. The goals' figures are explained in the ECO 2 record: 1,788 cells added
are the 1,785 spare cells and the 3 noise buffers, none was resized, and the
756 rerouted nets are the 510 tie nets, the 239 nets beside spare pins that
the router moved and 7 nets of the noise mend (three of them new). The run
wrote ``mci_chip_eco2``'s 24 figures to ``runs/signoff.csv``.

Margins against release 2.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 2.1
     - Release 2.2
   * - Worst setup, ``vout_ctl`` at slow
     - 0.17948 ns
     - 0.17948 ns
   * - Worst hold (fast)
     - 0.13397 ns
     - 0.13479 ns
   * - vid_clk port skew at slow
     - 0.40905 ns
     - 0.41028 ns
   * - Static IR drop at the workload's power
     - 0.199%
     - 0.199%
   * - Workload power
     - 74.627 mW
     - 74.631 mW

The vid_clk port skew is the mean clock arrival of its 76 port registers
less the earliest, which is ``u_ddr_out.g_bit[4].rise_launch`` at 2.61 ns in
both releases. The mean went from 3.019 to 3.020 ns, because the clock of
the next frame's capture branch in the west strip arrives later: by 15.3 ps
at ``u_ddr_next.rise_capture[9]`` and by 13.8 to 13.9 ps at the read- and
write-pointer flops of ``u_fifo_next``. The wiring of every clock net on
that path (from ``u_gate_video_next`` through ``clknet_leaf_25_u_core__3645_``
to the capture delay buffers) is release 2.1's. What changed beside it is
the noise mend: ``noise_buffer2`` and ``noise_buffer3`` sit in that part of the
strip, and ``noise_net2`` runs 110 um along Metal5 at y = 995 um and
``noise_net3`` 190 um along Metal2, past the branch. A trial layout of the
stage without the mend gave 0.4091 ns. The skew stays 0.190 ns inside its
limit of 0.6 ns, so the 1.2 ps is recorded and not mended.

Own checks on the release 2.2 layout
------------------------------------

``make eco2-checks`` ran after the sign-off in the same clone, in 27 minutes,
and the whole run took 134 minutes. Every own check passed but the listed
pass-through power and the hand-off manifest:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (``make eco2-scan-sim``)
     - SCAN-SHIFT PASS: chains of 1954, 1975, 1974 and 1975 flops, as at
       release 2.1; 170 spare flops in the netlist, none linked to a chain
   * - Four-state reset, RTL and netlist (``make eco2-reset-sim``)
     - RESET-X PASS on both
   * - Signal layers (``make eco2-check-signal-layers``)
     - PASS, 47,573 signal nets, top layer Metal5
   * - Power (``make eco2-power``)
     - idle 10.8% (limit 12%); pass-through 43.9% and 46.7% (listed,
       limit 40%); gated flops 94.6% with spares counted as ungated and 96.7%
       without (limit 90% for both); POWER FAIL on the listed rows only
   * - Static IR drop at 1.25 times full load (``make eco2-ir``)
     - VDD 2.991 mV (0.249%), VSS 2.342 mV (0.195%), limit 2%
   * - Clocks (``make eco2-clocks``)
     - core_clk 2.890 to 4.346 ns at slow, vid_clk 2.394 to 3.525 ns,
       spi_clk 1.691 to 2.598 ns
   * - Pins (``make eco2-pins``)
     - the pin list equals ``doc/pins.rst``
   * - Spare check (``make eco2-check-spares``)
     - PASS: 85 groups, 1,785 cells, 25,138.5 um2; 7,900 registers, worst
       199.2 um; one clock net's wiring changed since release 2.1
       (``clknet_leaf_38_u_core__3639_``, by the noise mend)
   * - Spare check on bad inputs (``make eco2-check-spares-bad``)
     - each fails on its own item: a group's flops removed (every group
       complete), an input left open (every spare input tied), an output
       connected (every spare output open)
   * - Spare list and its bad inputs
     - read-back PASS, 85 groups and the domains core_clk, spi_clk and
       vid_clk; the list without its last row, with an empty field, and with
       a tie net as a reset net each fail
   * - Noise (``make eco2-noise``)
     - no net at risk at slow, typical or fast
   * - Bad inputs of the scan and gating checks (``make eco2-bad-inputs``)
     - a spare flop put into a chain link, a cut chain link and a flop with
       a tied clock each fail
   * - Hand-off views (``make eco2-handoff``)
     - every view built and read back, 18 of 18 mode and corner slacks agree
       with sign-off's; the manifest stopped with "no manifest entry for
       mci_chip_spares.tsv" (below)

The manifest script had no entry for the new spare list. With that entry
added (commit fa3f928, which also keeps the list's read-back as
``check/spares.rpt``), ``make eco2-handoff`` ran again in the same build
folder after the run: the spare list was made again from the run's effective
SDC, read back (PASS), and the manifest was written for its 14 views. Nothing
else of the build changed.

The fixed target was then shown from a clean clone at commit d44487d: ``make
eco2-gds`` rebuilt release 2.2's final DEF (``03e13676``), ``signoff run
signoff/mci_chip_eco2.toml --only slack`` wrote the effective SDC of each
mode and corner, and ``make eco2-handoff`` built and read back every view,
18 of 18 slacks agreeing, and wrote the manifest of its 14 views, in 14
minutes. A whole ``make signoff`` at a commit with the fix has not been run.

What is left
------------

- Pass-through power (43.9% and 46.7% against 40%) and the global-route
  overflow of release 2.0's global route (11 tracks) stay in
  ``signoff/pending``, as at release 2.1, and the C8 drain case of the output
  limit (``bench_c8_drain_limit``) rests on the equivalence proofs alone.
- No ``--release`` sign-off was run.
- With every other net held, 253 spare pins had no access, so 239 nets beside
  spare pins were rerouted (``eco2.rst``). The guard keeps the port
  registers' nets held and the groups away from them.
- The vid_clk port skew is 1.2 ps above release 2.1's, for the cause above.
