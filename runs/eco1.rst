ECO 1: output sample limit on release 2.0's layout
==================================================

Release 2.1 limits every Y and C sample sent with valid high to 4..1019, in
every mode, because the serial interfaces that the output feeds reserve codes
0 to 3 and 1020 to 1023 (specification, Output limit). The change is made as
a functional ECO on release 2.0's routed database, with no new synthesis,
floorplan, placement or clock tree. The frozen sources and every base stage
stay as they were, and ``make gds`` still builds release 2.0's final DEF
(checksum ``d099ed50`` at commit 2d58b34, equal to the release's).

The figures below come from the layout stage's report
(``build/flow/reports/ihp-sg13g2/mci_chip/eco1/6_eco_limit.rpt``) and from
sign-off runs of ``signoff/mci_chip_eco1.toml`` on that layout at commit
1dbaf9a, whose layout the later commits rebuild unchanged (the stage's DEF
after routing has the same checksum, ``2402cd8f``). The release run is
recorded in ``release_2.1.rst``.

Where the limit acts
--------------------

The limit acts on the selected word at the output writer's word register,
``out_fifo_data[39:0]`` in the core domain, which holds Cb, Y0, Cr and Y1 from
bit 0, ten bits each. A sample of 0 to 3 has bits 9 to 2 all zero and becomes
4 (low bits ``100``), and one of 1020 to 1023 has them all one and becomes
1019 (low bits ``011``). Only the low three bits of each lane change, so
twelve registers get a new next state, while blanking, black pairs and the
east output region with its launch nets stay as they were.

The paths into the word register were read on release 2.0's extracted
layout before anything moved. The limit adds three gate levels to paths with more
than 4.5 ns to spare:

.. list-table::
   :header-rows: 1

   * - Corner, check (functional mode)
     - All 40 bits
     - 12 changed bits
   * - slow, setup
     - 4.522 ns
     - 4.659 ns
   * - slow, hold
     - 0.676 ns
     - 0.676 ns
   * - fast, setup
     - 7.507 ns
     - 7.545 ns
   * - fast, hold
     - 0.229 ns
     - 0.238 ns

Inserted logic
--------------

The estimate before the run was about 8 cells a lane (two 4-input gates each for
the all-zero and all-one tests, their joins, and one gate for each low bit).
The limit alone (``eco/output_limit.v``), synthesized with the chip's library
and cell choices, maps to 10 cells a lane and 98.0 um2: two ``nand4_1``, two
``nor4_1``, a ``nor2_1``, a ``nand2_1``, an ``inv_1``, two ``a21o_1`` and an
``a21oi_1``. Each lane's copy takes the frozen D nets of its ten registers as
inputs, and its three outputs take over the D pins of the low three bits.
The resynthesized patched copy is only the reference for equivalence.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Logic cells added (estimate 32)
     - 40, sign-off ``cells_added``
   * - Cells removed, resized, moved
     - 0, 0, 0 (``cells_moved`` is a goal of at most 0)
   * - Filler and decap cells lifted to make room
     - 186, of which 106 went back under their own names
   * - Displaced and removed
     - 80: 58 fill cells (``fill_1``, ``fill_2``) and 22 decaps (19 ``decap_8``,
       3 ``decap_4``), their gaps filled with plain fill cells
   * - Distance of a new cell from its lane's bit-2 register
     - 2.4 to 12.8 um
   * - Nets whose wires the stage removed and routed again
     - 80: the 40 lane bits' D nets, 12 new output nets and 28 inner nets
   * - Nets rerouted against the start (sign-off ``nets_rerouted``)
     - 83: the router also moved a scan link into bit 0, a scan enable branch
       and the word flops' tie-high net

Every start cell was locked during legalization. The router met four
violations on Metal2 (three shorts) in its first pass and none after the
second. The antenna check found no violation. The
incremental global route left no overflow of its own (the eleven markers in
the database are release 2.0's). No slew, capacitance or fanout limit was
broken before or after.

Margins before and after
------------------------

The limit paths now have 3.53 ns of setup at the slow corner and 0.316 ns of
hold at the fast corner, in every mode. Sign-off of the ECO layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - ECO layout
   * - Worst setup, functional (slow, typical, fast)
     - 0.179, 0.296, 0.364 ns
     - 0.179, 0.296, 0.364 ns
   * - Worst hold, functional (slow, typical, fast)
     - 0.382, 0.228, 0.134 ns
     - 0.380, 0.227, 0.134 ns
   * - Worst hold, every mode
     - 0.1340 ns
     - 0.1340 ns
   * - Output setup, ``vout_ctl`` at slow
     - 0.179 ns
     - 0.179 ns
   * - vid_clk port skew, slow
     - 0.40899 ns
     - 0.40905 ns
   * - Placed cells, cell area
     - 46,153, 848,214 um2
     - 46,193, 848,606 um2
   * - Utilization
     - 53.01%
     - 53.02%
   * - Power on the workload (sign-off)
     - 74.614 mW
     - 74.627 mW
   * - IR drop, VDD (sign-off)
     - 0.199%
     - 0.199%

The slow corner's worst functional hold moved by 2 ps and the vid_clk port
skew by 0.06 ps. Neither path goes through the new cells, and no clock net
was rerouted, so both are taken to come from the extracted coupling of the new
and rerouted wires to the wires beside them. They were not traced further.
The thin margins of the README are held.

Power by workload (``make eco1-power``) on the ECO layout: full-load standard
cells 18.174 mW (18.161 at release 2.0), idle 1.962 mW or 10.8% with no RAM
enabled, pass-through 43.9% and 46.7% as before, and 96.7% of the flops gated
(7,636 of 7,898). The limit's cells switch only with the word register's D
nets, so they add about 0.01 mW at full load.

The configuration runs the copy
-------------------------------

``signoff/mci_chip_eco1.toml`` reads ``build/eco1/src/design.json``, whose
RTL, bench, cases, model and specification all lie in the copy. Its bench
run ``test=modes,then=reserved`` plays the locked ``modes`` case and then the
new case ``reserved`` in one run, so that the bench keeps twelve runs. That
run passes in the ECO's sign-off, and the same bench on release 2.0's RTL
fails in every frame of the new case (below). Each of the two planted faults,
which drop one bound of the limit from the copy's RTL, fails the ECO's bench
(sign-off ``faults``, 2 of 2).

What failed on the way
----------------------

- The locked cases run against the patched RTL failed in seven of the twelve
  runs (``passthrough``, ``conflicts``, ``modes``, ``resets``, ``errors``,
  ``edges``, ``leading``), each at a sample the limit changed (``leading``:
  expected C 0, got C 4). The copy's cases, generated again by the patched
  model, differ from the locked ones only at limited samples (``make
  eco1-compare-cases``: 0 to 229 per case).
- The first ``[frozen]`` table listed the 80 displaced filler and decap cells
  under ``except``. Sign-off failed it, since the placement item does not
  count those cells as changes, and the list was dropped.
- The new case on release 2.0's RTL (``make eco1-case-frozen``) fails in
  every frame: 1,506, 1,508, 1,504 and 1,506 errors in convert,
  pass-through of the previous frame, pass-through of the next frame and
  convert again, counting both the exact check and the range check. It
  passes on the patched RTL within the ``modes`` run. Each of the two
  planted faults (either bound dropped from the copy) fails the ECO's bench.

Not checked
-----------

No ``--release`` sign-off was run. A convert pair still in C8 when
pass-through starts is limited too, but no bench run reaches that case; only
the equivalence proofs cover it (review finding E4, ``signoff/pending``). The
power-mode bench gained no checks of its own for the ECO: its power checks are
release 2.0's, but it runs the patched bench, so the range check on every
valid sample runs in its seven runs as well.
