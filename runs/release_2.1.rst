Release 2.1
===========

Release 2.1 is ``make signoff`` at commit 7f7d65b (tag ``v2.1``), run from a
clean clone with ``build/`` an empty folder, at the default 8 threads. It is
the chip as handed off: release 2.0's routed layout with the output limit
inserted as a functional ECO (``eco1.rst``). ``make signoff`` builds release
2.0 to GDS from the frozen sources, applies the ECO, signs off ``mci_chip``
(release 2.0) and then ``mci_chip_eco1`` (release 2.1), and runs the
project's own checks, reports and hand-off views on both layouts.

Release run at 7f7d65b
----------------------

The run took 273 minutes from the clone to the last own check. It built
release 2.0's final DEF byte for byte as the release made it (checksum
``d099ed50``) in about 3 minutes, applied the ECO (final DEF ``bbf72e10``, as
in the two earlier runs below) and resynthesized the patched copy, so that
both sign-offs ran on the same layouts as before. ``runs/signoff.csv`` was
written again by both sign-offs with ``--record`` and came out unchanged.

The whole sign-off of ``mci_chip`` ended **SIGNOFF PASS** in 136 minutes, DRC
taking 8154 s of it:

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  bench        17 of 17 items passed, 23 s
    PASS  antenna      1 of 1 items passed, 84 s
    PASS  placement    3 of 3 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  parasitics   3 of 3 items passed, 160 s
    PASS  electrical   28 of 28 items passed, 170 s
    PASS  crossings    10 of 10 items passed, 174 s
    PASS  slack        51 of 51 items passed, 175 s
    PASS  corners      15 of 15 items passed, 181 s
    PASS  coverage     3 of 3 items passed, 188 s
    PASS  constrained  26 of 26 items passed, 230 s
    PASS  gatesim      24 of 24 items passed, 231 s
    PASS  clocks       18 of 18 items passed, 232 s
    PASS  sdc          34 of 34 items passed, 235 s
    PASS  exceptions   3 of 3 items passed, 235 s
    PASS  power        5 of 5 items passed, 258 s
    PASS  grid         11 of 11 items passed, 269 s
    PASS  mutants      2 of 2 items passed, 455 s
    PASS  macros       11 of 11 items passed, 464 s
    PASS  ir           2 of 2 items passed, 1388 s
    PASS  rtl          7 of 7 items passed, 1547 s
    PASS  routing      4 of 4 items passed, 2513 s
    PASS  lvs          25 of 25 items passed, 3024 s
    PASS  drc          3 of 3 items passed, 8154 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mci_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The whole sign-off of ``mci_chip_eco1`` followed and ended **SIGNOFF PASS** in
109 minutes, DRC taking 6521 s:

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  bench        17 of 17 items passed, 97 s
    PASS  placement    3 of 3 items passed, 113 s
    PASS  parasitics   3 of 3 items passed, 152 s
    PASS  electrical   28 of 28 items passed, 156 s
    PASS  antenna      1 of 1 items passed, 189 s
    PASS  equiv        6 of 6 items passed, 289 s
    PASS  exceptions   3 of 3 items passed, 315 s
    PASS  constrained  26 of 26 items passed, 318 s
    PASS  clocks       18 of 18 items passed, 320 s
    PASS  sdc          34 of 34 items passed, 324 s
    PASS  slack        51 of 51 items passed, 325 s
    PASS  crossings    10 of 10 items passed, 335 s
    PASS  corners      15 of 15 items passed, 340 s
    PASS  gatesim      24 of 24 items passed, 353 s
    PASS  grid         11 of 11 items passed, 354 s
    PASS  power        5 of 5 items passed, 399 s
    PASS  macros       11 of 11 items passed, 402 s
    PASS  mutants      2 of 2 items passed, 409 s
    PASS  coverage     3 of 3 items passed, 450 s
    PASS  frozen       6 of 6 items passed, 473 s
    PASS  ir           2 of 2 items passed, 975 s
    PASS  rtl          7 of 7 items passed, 1544 s
    PASS  routing      4 of 4 items passed, 2342 s
    PASS  lvs          25 of 25 items passed, 3022 s
    PASS  drc          3 of 3 items passed, 6521 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 25 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mci_chip_eco1: 31 passed; not applicable: rebuilt, levels, record

The goals give ``cells_moved`` 0 (at most 0), ``cells_added`` 40,
``cells_removed`` 0, ``cells_resized`` 0 and ``nets_rerouted`` 83, and the
``frozen`` items find no change of ports, pins, pin order, outline, placement
or clock tree. Both sign-offs give worst setup 0.17948 ns (func, slow corner,
``vout_ctl``), worst hold 0.13397 ns (fast corner) and a vid_clk port skew of
0.40899 ns for release 2.0 and 0.40905 ns for release 2.1, the only margin
that the ECO moved (+0.06 ps).

Own checks of this run
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ends with exit status 2, because the power check fails on
both layouts for the two pass-through rows of ``signoff/pending``; every
other own check passed on both. On the ECO layout (``make eco1-checks``):

.. code-block:: text

    chain 0: length 1954, 4035 bits compared, pass
    chain 1: length 1975, 4014 bits compared, pass
    chain 2: length 1974, 4015 bits compared, pass
    chain 3: length 1975, 4014 bits compared, pass
    SCAN-SHIFT PASS
    750 samples of 63 signals, 0 unknown
    RESET-X PASS
    750 samples of 143 signals, 0 unknown
    RESET-X PASS
    check_signal_layers: PASS
    Gated flops: 7636 of 7898 (96.7%, limit 90%)
      Standard cells      18.174        100.0%          (workload)
      Standard cells       1.962         10.8%     12%  (idle)
      Standard cells       7.979         43.9%     40%  (passthrough)
      Standard cells       8.487         46.7%     40%  (passthrough_next)
      Standard cells       1.958         10.8%     12%  (stopping)
    MISS passthrough: standard cells at 43.9% of full load, limit 40%
    MISS passthrough_next: standard cells at 46.7% of full load, limit 40%
    POWER FAIL
    rail	nodes	worst_mv	worst_pct	x_um	y_um	verdict
    VDD	346464	2.991	0.2492	1469.7	2245.8	met
    VSS	346450	2.340	0.1950	1468.3	2249.5	met

The workload's label is added to each power line here; the rest is as
printed. Full-load power is 74.463 mW (standard cells 18.174 mW). The pin
list of the ECO layout equals ``doc/pins.rst``. Clock insertion at the slow
corner is 2.89 to 4.35 ns on core_clk, 2.39 to 3.51 ns on vid_clk and 1.69 to
2.60 ns on spi_clk. The hand-off views (13, manifest at commit 7f7d65b) were
built from the ECO layout and read back, and all 18 mode and corner slacks of
the read-back agree with sign-off's.

On the frozen layout (``make own-checks``, beside the ECO's sign-off) the
same checks gave release 2.0's results: the four chains shift (lengths 1954,
1975, 1974, 1975), both four-state runs pass, signal layers pass, 96.7% of
the flops are gated, standard cells take 18.161 mW at full load, 10.8% in
idle and 43.9% and 46.7% in pass-through (the same two misses), IR drop is
2.990 mV on VDD and 2.339 mV on VSS, and the 18 read-back slacks of its
hand-off views agree with its sign-off's.

Earlier release runs
--------------------

Two runs came before. Each is a whole ``make signoff`` from a clean clone;
neither ended with both verdicts.

Release run at 8b2ab01 (side by side)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first release run started the two sign-offs side by side. It built
release 2.0's final DEF byte for byte as the release made it (checksum
``d099ed50``), applied the ECO (final DEF ``bbf72e10``, the same as that of
the partial sign-offs made before), and resynthesized the patched copy.

The whole sign-off of ``mci_chip_eco1`` ended **SIGNOFF PASS** in 105 min:

.. code-block:: text

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  bench        17 of 17 items passed, 89 s
    PASS  placement    3 of 3 items passed, 110 s
    PASS  antenna      1 of 1 items passed, 135 s
    PASS  crossings    10 of 10 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 263 s
    PASS  parasitics   3 of 3 items passed, 282 s
    PASS  electrical   28 of 28 items passed, 288 s
    PASS  slack        51 of 51 items passed, 292 s
    PASS  corners      15 of 15 items passed, 303 s
    PASS  coverage     3 of 3 items passed, 326 s
    PASS  grid         11 of 11 items passed, 371 s
    PASS  constrained  26 of 26 items passed, 386 s
    PASS  clocks       18 of 18 items passed, 386 s
    PASS  exceptions   3 of 3 items passed, 387 s
    PASS  sdc          34 of 34 items passed, 390 s
    PASS  gatesim      24 of 24 items passed, 416 s
    PASS  frozen       6 of 6 items passed, 421 s
    PASS  macros       11 of 11 items passed, 421 s
    PASS  power        5 of 5 items passed, 497 s
    PASS  mutants      2 of 2 items passed, 501 s
    PASS  rtl          7 of 7 items passed, 1210 s
    PASS  ir           2 of 2 items passed, 1298 s
    PASS  routing      4 of 4 items passed, 1778 s
    PASS  lvs          25 of 25 items passed, 2207 s
    PASS  drc          3 of 3 items passed, 6284 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 20 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mci_chip_eco1: 31 passed; not applicable: rebuilt, levels, record

The goals give ``cells_moved`` 0 (at most 0), ``cells_added`` 40,
``cells_removed`` 0, ``cells_resized`` 0 and ``nets_rerouted`` 83. The
``frozen`` items find no change of ports, pins, pin order, outline, placement
or clock tree.

The sign-off of ``mci_chip`` had passed 24 checks, the function checks among
them, when the kernel stopped it 17 minutes in for want of memory. Its
process held 18.5 GB and the ECO's sign-off 16.8 GB, beside the release run's
timing sessions (6.6 GB) and the DRC of an earlier partial sign-off of the ECO, stopped just
before (7 GB, still exiting). Each
sign-off process stays near 17 to 18 GB through its decks, which add 7 GB
or more of their own, so two side by side do not fit in the machine's
47 GB. ``make signoff`` now runs them one after the other, with the frozen
chip's own checks beside the ECO's sign-off (commit a360577). The frozen
chip's sign-off result of this run is therefore the one of release 2.0
(``release_2.0.rst``), on the same DEF.

Own checks of that run
^^^^^^^^^^^^^^^^^^^^^^

On the ECO layout (``make eco1-checks``, into ``build/eco1/checks``):

.. code-block:: text

    chain 0: length 1954, 4035 bits compared, pass
    chain 1: length 1975, 4014 bits compared, pass
    chain 2: length 1974, 4015 bits compared, pass
    chain 3: length 1975, 4014 bits compared, pass
    SCAN-SHIFT PASS
    750 samples of 63 signals, 0 unknown
    RESET-X PASS
    750 samples of 143 signals, 0 unknown
    RESET-X PASS
    check_signal_layers: PASS
    Gated flops: 7636 of 7898 (96.7%, limit 90%)
    MISS passthrough: standard cells at 43.9% of full load, limit 40%
    MISS passthrough_next: standard cells at 46.7% of full load, limit 40%
    POWER FAIL
    rail	nodes	worst_mv	worst_pct	x_um	y_um	verdict
    VDD	346464	2.991	0.2492	1469.7	2245.8	met
    VSS	346450	2.340	0.1950	1468.3	2249.5	met

Standard-cell power came to 18.174 mW at full load, 1.962 mW in idle (10.8%,
no RAM enabled), 1.958 mW while stopping (10.8%), 7.979 mW in pass-through of
the previous frame (43.9%) and 8.487 mW in pass-through of the next (46.7%),
with no RAM of the other frame enabled. The pin list equals the frozen chip's
(``doc/pins.rst``). Clock insertion at the slow corner is 2.89 to 4.35 ns on
core_clk, 2.39 to 3.51 ns on vid_clk and 1.69 to 2.60 ns on spi_clk, as at
release 2.0. The hand-off views were built from the ECO layout and read back,
and all 18 mode and corner slacks of the read-back agree with sign-off's
(worst hold 0.1340 ns, func setup 0.1795 ns at the slow corner).

On the frozen layout the same checks gave the same results as at release 2.0
(scan shift, both four-state runs, signal layers, power with the same two
misses, IR 2.990 and 2.339 mV), but the hand-off read-back stopped, since it
compares with the report of the sign-off that the kernel had stopped.

Release run at a360577 (one after the other, unfinished)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second release run, from a clean clone at a360577, signs the two off one
after the other. It built both layouts again with the same checksums
(release 2.0 ``d099ed50``, ECO ``bbf72e10``). The whole sign-off of
``mci_chip`` ended **SIGNOFF PASS** in 97 min, with the figures of release
2.0 (worst setup 0.179 ns, worst hold 0.134 ns, vid_clk port skew 0.409 ns):

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 33 s
    PASS  bench        17 of 17 items passed, 43 s
    PASS  placement    3 of 3 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  antenna      1 of 1 items passed, 145 s
    PASS  parasitics   3 of 3 items passed, 184 s
    PASS  electrical   28 of 28 items passed, 192 s
    PASS  crossings    10 of 10 items passed, 195 s
    PASS  slack        51 of 51 items passed, 197 s
    PASS  corners      15 of 15 items passed, 206 s
    PASS  coverage     3 of 3 items passed, 207 s
    PASS  constrained  26 of 26 items passed, 246 s
    PASS  clocks       18 of 18 items passed, 248 s
    PASS  exceptions   3 of 3 items passed, 249 s
    PASS  sdc          34 of 34 items passed, 251 s
    PASS  gatesim      24 of 24 items passed, 253 s
    PASS  grid         11 of 11 items passed, 260 s
    PASS  macros       11 of 11 items passed, 274 s
    PASS  power        5 of 5 items passed, 324 s
    PASS  mutants      2 of 2 items passed, 393 s
    PASS  ir           2 of 2 items passed, 970 s
    PASS  rtl          7 of 7 items passed, 1110 s
    PASS  routing      4 of 4 items passed, 1771 s
    PASS  lvs          25 of 25 items passed, 2251 s
    PASS  drc          3 of 3 items passed, 5801 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mci_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO's sign-off of this run started next, beside the frozen chip's own
checks, and was stopped during its DRC, unfinished. The run at 7f7d65b
above is the one that gives both verdicts.

What is left
------------

- Pass-through power (43.9% and 46.7% against 40%) and the global-route
  overflow of release 2.0 (11 tracks) stand in ``signoff/pending``.
- No ``--release`` sign-off was run. A convert pair still in C8 when
  pass-through starts is covered by the equivalence proofs alone (finding E4,
  ``signoff/pending``). The power-mode bench has no check of its own for the
  limit; it runs the patched bench's range check on every valid sample.
- ``flow/eco_limit.tcl`` repeats the extraction, mode-constraint and report
  procedures of ``flow/eco.tcl``, which stays as release 2.0 froze it.
- ``make signoff`` runs the two sign-offs one after the other: side by side
  they do not fit in the machine's 47 GB (run at 8b2ab01).
