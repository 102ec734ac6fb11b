Pass-through power
==================

At the freeze pass, pass-through of the previous frame took 10.70 mW of
standard-cell power against 19.31 mW at full load (55.4%, limit 40%). To see
where it went, ``make power`` now writes the power of every instance and sums
it by unit and by clock tree (``breakdown.rpt``), and it has a fifth run,
``passthrough_next``, with the workload's streams in pass-through of the next
frame. Both tables below come from that breakdown. The "before" figures are
the frozen layout (the freeze build, commit 7d1c506), with the new run
simulated on its netlist. The "after" figures are the second layout of this
branch (commit 8508bdd), built from synthesis with ``make gds NUM_CORES=4``
and measured with ``make power``.

Cause
-----

Two things ran in pass-through that its function does not need:

* The output FIFO clocked all 1,344 storage flip-flops on every push through
  one gate, and each flop held its word through an enable mux. The input
  FIFOs did the same with their 528 flops on the video side. The
  breakdown put the output FIFO's gate, tree and flops at 1.68 mW in every
  workload but idle.
* The passed frame path clocked the compensated rows' S3 and C0 fields,
  their tag registers and the gates of their crossbar rows, cache entries,
  extraction and interpolation. The S3 fields changed with every tile, so
  the extraction's sample muxes switched with nothing to capture (0.52 mW in
  ``u_prev_extract``).

Fix
---

Each word of the output FIFO now has a gate of its own, opened by a push into
that word, so a push clocks 42 flops and the enable muxes are gone. Each frame
path has a branch gate under its root, enabled by convert mode, and the
compensated rows' registers and local gates hang below it. The storage keeps
its name, so the crossing entries for the FIFO storage still apply. The bench
passes (17 of 17 items), and so do the ``passthrough_next`` runs on both
netlists.

The first layout (commit 76c4007) had word gates in the input FIFOs as well.
It reached 50.3% and 49.9%, but sign-off's clock check failed on the port
skew of ``vid_clk``::

    fail port_skew/func/slow_1p08V_125C/vid_clk: 0.74223 ns (at most 0.6),
      u_core.u_ddr_next.fall_capture[7]$_DFF_NP0_/CLK at 3.438, mean 2.695

The 48 new gates on the video free branch had changed the tree that the
stream-gate step balances against. The input FIFOs went back to one storage
gate (commit 8508bdd), which costs about 0.3 mW at full load and 0.2 mW in
pass-through, and the skew came back to 0.598 ns. Synthesis gives 31,245
cells against 34,378 at the freeze.

Results
-------

Standard-cell power in mW, from ``power.rpt`` of each layout:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
     - Of full load, before
     - Of full load, after
   * - ``workload``
     - 19.310
     - 18.291
     - 100%
     - 100%
   * - ``idle``
     - 2.098
     - 1.947
     - 10.9%
     - 10.6%
   * - ``stopping``
     - 2.093
     - 1.943
     - 10.8%
     - 10.6%
   * - ``passthrough``
     - 10.701
     - 9.191
     - 55.4%
     - 50.2%
   * - ``passthrough_next``
     - 10.710
     - 9.150
     - 55.5%
     - 50.0%

RAM power is 2.52 mW at full load and 0.70 mW in either pass-through mode,
unchanged, and pad power 53.8 mW and 54.0 mW. The largest rows of the
breakdown, in mW (W full load, P pass-through of the previous frame, N of
the next frame):

.. list-table::
   :header-rows: 1

   * - Unit or tree
     - W before
     - W after
     - P before
     - P after
     - N before
     - N after
   * - ``u_fifo_out``
     - 1.418
     - 0.854
     - 1.418
     - 0.856
     - 1.418
     - 0.857
   * - core mix tree
     - 1.367
     - 0.900
     - 1.185
     - 0.705
     - 1.185
     - 0.705
   * - core previous-frame tree
     - 0.990
     - 1.105
     - 0.832
     - 0.822
     - 0
     - 0
   * - core next-frame tree
     - 0.951
     - 1.011
     - 0
     - 0
     - 0.802
     - 0.743
   * - video free tree
     - 0.807
     - 0.766
     - 0.637
     - 0.590
     - 0.638
     - 0.590
   * - core free tree
     - 0.537
     - 0.415
     - 0.537
     - 0.415
     - 0.537
     - 0.415
   * - ``u_prev_extract``
     - 0.686
     - 0.666
     - 0.523
     - 0.262
     - 0.002
     - 0.001
   * - ``u_next_extract``
     - 0.660
     - 0.651
     - 0
     - 0
     - 0.515
     - 0.258
   * - ``u_prev_fetch``
     - 0.326
     - 0.325
     - 0.260
     - 0.159
     - 0.012
     - 0.011
   * - ``u_next_fetch``
     - 0.328
     - 0.317
     - 0.011
     - 0.008
     - 0.258
     - 0.153
   * - ``u_fifo_prev``
     - 0.543
     - 0.534
     - 0.543
     - 0.534
     - 0.035
     - 0.035
   * - ``u_sequencer``
     - 0.583
     - 0.562
     - 0.577
     - 0.555
     - 0.576
     - 0.555

The first layout's figures, with word gates in every FIFO, were 17.865 mW at
full load, 11.4% in idle, 50.3% and 49.9% in pass-through.

What stays open
---------------

Pass-through still misses its limit, at 50.2% and 50.0%. What is left is
mostly what a pass-through needs. In pass-through of the previous frame the
receiver, input FIFO, writer and DDR capture take 1.5 mW, the static fetch,
crossbar, extraction, interpolation and RAM read registers 0.9 mW, and the
path's clock trees 1.1 mW, since the core tree reaches six RAMs spread over
the core. The output side (output FIFO, writer, timing, the static stages of
join and blend, the sequencer, the DDR launch and the mix and output trees)
takes 3.5 mW, and the ungated branches and decaps 1.9 mW, as in idle. Those
parts run as in convert mode, so gating at a cause cannot bring the ratio
near 40%. A lower ratio would need a cheaper frame-path tree or a smaller
output side, which are layout and architecture changes.

The output FIFO's storage still takes 0.67 mW in both workloads, because
every push changes the write data at the D pins of all 32 words.

``make power`` fails as it should: with the figures of the first layout (two
``MISS`` lines and ``POWER FAIL``), when ``passthrough_next`` is left out of the runs
(``ERROR the passthrough_next run is missing``), when a group is missing from
a run's power file (``ERROR passthrough_next.power has no pad``), and when
idle is raised by 1 mW in a copy of its power file
(``MISS idle: standard cells at 17.0% of full load, limit 12%``).

Sign-off on the second layout (``--only bench,power,clocks``) passes all
three: bench 17 of 17, power 5 of 5, clocks 18 of 18, with the ``vid_clk``
port skew at 0.598 ns against 0.6 ns, which leaves almost no margin.

``make power-gating`` with ``tests/cases/power_gate_bypass`` named the output
FIFO's single storage gate, which no longer exists. It now bypasses the
eight root gates and fails as it must (86.9% against 90%). A bypassed local
gate cannot fail it any more, because its flops still count behind their root
gate.

Sign-off's crossings and slack checks were also run on the second layout
(``--only crossings,slack``). Slack is as at the freeze: the open video
output setup (-0.623 ns at the slow corner, -0.220 ns at typical) and hold
at +0.065 ns. Crossings fails on two items. One is the open reset item
(929 registers). The other is new::

    fail other/rst_n: u_core.u_reg_file.soft_reset_video: matches no crossing
      that an earlier entry has not taken

At the freeze that entry had eight crossings, one of them from
``soft_reset_video`` to the gate of ``u_video_control.u_settings_gate``,
whose enable holds the gate open in reset. On this netlist the check finds
the seven from ``rst_n`` only. Neither the video control nor the reset logic
changed, and synthesis built that enable differently (an ``a21o`` in place of
an ``or2``). The cause was not traced. The qualified entries for the FIFO
storage passed.

Not checked here: equivalence and the gate-level bench runs of this netlist,
and sign-off's checks other than bench, power, clocks, crossings and slack.

What 40% would take
-------------------

The release 1.0 layout (commit ef278a0) was measured again with ``make power``
on a rebuild of commit b0a5955, which gives the same layout. Pass-through of
the previous frame takes 9.16 mW of standard-cell power against 18.71 mW at
full load (49.0%), and of the next frame 9.57 mW (51.2%). The breakdown puts
6.16 mW of the first in units and 3.01 mW in clock trees. The flip-flops alone
take 4.36 mW in pass-through and 9.09 mW at full load.

Power that pass-through and full load share lowers the ratio when it is
removed, because pass-through is the smaller of the two. To reach 40% that way,
(9.16 - X) / (18.71 - X) = 0.40 needs X = 2.79 mW for the previous frame, and
3.48 mW for the next. The units that pass-through needs at the same rate as
convert mode take, in mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Pass-through (previous frame)
     - Full load
   * - ``u_fifo_out`` (storage 0.67)
     - 0.844
     - 0.842
   * - ``u_fifo_prev`` (storage 0.33)
     - 0.555
     - 0.555
   * - ``u_sequencer``
     - 0.553
     - 0.559
   * - ``u_prev_writer``
     - 0.410
     - 0.409
   * - ``u_rx_prev``
     - 0.374
     - 0.374
   * - ``u_output_timing``
     - 0.358
     - 0.357
   * - ``u_output``
     - 0.320
     - 0.394
   * - ``u_ddr_prev`` and ``u_ddr_out``
     - 0.423
     - 0.422
   * - pad cells' core side and decap cells
     - 0.432
     - 0.432
   * - clk_core and clk_vid_in free branches
     - 1.096
     - 1.249

These come to 5.37 mW, more than half of pass-through. Most of their flops
already sit behind local gates or change on every cycle (the output timing's
counters, the receiver's lanes, the DDR capture). The candidates found are
small: local gates for the sequencer's enabled registers (about 90 flops on
the mix root, clocked at 104 MHz, about 0.3 mW), isolating the output FIFO's
write data from the words that are not written (part of the 0.67 mW of its
storage), and the receiver's word register (about 0.1 mW). Together they
would bring the ratio to about 47%. The limit of 40% would need the shared
parts to cost about a third less, which is a change of architecture (a
narrower output FIFO in a RAM, a cheaper frame-path tree), so the target
stays open after the three layouts above with this analysis as its cause.

Trial 3: shared power of the output FIFO and the sequencer
----------------------------------------------------------

The candidates of the section above that act on the design were tried on a
branch from commit a9aa665 (``runs/passthrough_trial3.patch``, the RTL
change as ``git diff`` wrote it):

* The output FIFO's data inputs are isolated by quarter. Words are written
  in order, so a quarter takes eight pushes in a row; its data inputs see
  the write data only while the write pointer is in it, and hold zero
  otherwise (168 AND gates).
* The sequencer's tile counters and its count of fetched lines take the
  clock through local gates, opened by a frame start, a line start or an
  issue, and by a line's last tile leaving C0.

Sign-off's bench (17 of 17), coverage and mutant checks passed on the
changed RTL. The layout was built with ``make gds`` at 8 threads and measured
with ``make power``; nothing else of sign-off was run on it. Standard-cell
power in mW, against release 1.2:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2
     - Trial 3
     - Of full load, release 1.2
     - Of full load, trial 3
   * - ``workload``
     - 18.745
     - 17.787
     - 100%
     - 100%
   * - ``idle``
     - 2.198
     - 2.279
     - 11.7%
     - 12.8%
   * - ``passthrough``
     - 9.313
     - 8.630
     - 49.7%
     - 48.5%
   * - ``passthrough_next``
     - 9.623
     - 8.563
     - 51.3%
     - 48.1%

The output FIFO fell from 0.850 to 0.485 mW in every workload but idle, and
the sequencer from 0.568 to 0.411 mW at full load (0.560 to 0.396 mW in
pass-through). Pass-through came 1.2 and 3.2 points nearer its limit, and
idle crossed its own: the ratios share the full-load power, and idle
(2.2 mW, mostly the free clock branches, the pad cells' core side and the
decap cells) does not fall with it. With release 1.2's idle power the trial's
full load alone would give 12.4%. Idle also rose by 0.08 mW in this layout
(the pad cells' core side by 0.056 mW and the free video branch by
0.054 mW, against 0.024 mW less on the free core branch), and global routing
ended 33 tracks over the adjusted capacity. The trial was not kept.

This is the third attempt at the limit, after the word and branch gates of
the first two layouts. It bears out the analysis above: removing power that
pass-through shares with full load moves the ratio slowly (about 1.2 points
for 1 mW here), and at an idle share of 11.7% full load can fall by only
about 0.43 mW (2.3%) before idle misses its limit. Meeting 40% would take power that
pass-through alone spends to fall by about 1.8 mW, or idle power to fall
with full load, which the units that pass-through needs do not allow; the
target stays in ``signoff/pending``.

Release 2.0: the budget's cuts
------------------------------

The power budget (``doc/power_budget.rst``) was drawn up from release 1.2's
breakdown before any change. It labelled every row of 0.1 mW or more as
needed, not needed or shared, and chose three cuts:

1. Pass-through around join and blend. The output writer takes the passed
   frame's static pair from C5 and pushes it in C6, and join and blend sit on
   a branch of the mix root that convert mode opens.
2. The core's root gates fixed beside the core clock pad. The tree builder
   had moved each one into its own tree, so the free branch crossed the core
   to reach them.
3. Trial 3's shared cuts (output FIFO data isolated by quarter, sequencer
   counters on local gates), which idle can afford only with cut 2.

A fourth, a gate that only test mode opens on the core clock to the test
muxes of the other domains, took a further 0.2 mW off idle and about 0.3 mW
off each other run on its layout, but moved the vid_clk port skew to
0.81 ns, because the video tree is built under the core clock's. A step that
moved the late falling-edge capture flops up their branch left that layout
at 1.52 ns. The gate was dropped.

Standard-cell power in mW from ``make power`` (release 1.2 at commit
3d334ce; release 2.0 at commit 099d516):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2
     - Release 2.0
     - Of full load, 1.2
     - Of full load, 2.0
     - Budget's projection
   * - ``workload``
     - 18.745
     - 18.161
     - 100%
     - 100%
     - 17.89 mW
   * - ``idle``
     - 2.198
     - 1.962
     - 11.7%
     - 10.8%
     - 10.9%
   * - ``passthrough``
     - 9.313
     - 7.973
     - 49.7%
     - 43.9%
     - 45.5%
   * - ``passthrough_next``
     - 9.623
     - 8.481
     - 51.3%
     - 46.7%
     - 45.1%

By unit and tree, the rows that moved by 0.05 mW or more (W full load,
I idle, P and N the two pass-through runs):

.. list-table::
   :header-rows: 1

   * - Unit or tree
     - W, 1.2 / 2.0
     - I, 1.2 / 2.0
     - P, 1.2 / 2.0
     - N, 1.2 / 2.0
   * - ``u_blend``
     - 0.933 / 0.932
     - 0 / 0
     - 0.188 / 0.002
     - 0.187 / 0.001
   * - ``u_join``
     - 0.369 / 0.386
     - 0 / 0
     - 0.089 / 0.031
     - 0.108 / 0.051
   * - ``u_output``
     - 0.386 / 0.299
     - 0 / 0
     - 0.314 / 0.141
     - 0.314 / 0.141
   * - core mix tree
     - 0.891 / 0.913
     - 0 / 0
     - 0.732 / 0.642
     - 0.732 / 0.642
   * - ``u_fifo_out``
     - 0.850 / 0.462
     - 0.001 / 0.001
     - 0.852 / 0.461
     - 0.853 / 0.461
   * - ``u_sequencer``
     - 0.568 / 0.397
     - 0 / 0
     - 0.560 / 0.387
     - 0.559 / 0.386
   * - core free tree
     - 0.532 / 0.363
     - 0.532 / 0.363
     - 0.532 / 0.363
     - 0.532 / 0.363
   * - pad cells' core side
     - 0.271 / 0.239
     - 0.271 / 0.239
     - 0.271 / 0.239
     - 0.271 / 0.239
   * - core next-frame tree
     - 1.261 / 1.426
     - 0 / 0
     - 0 / 0
     - 0.967 / 1.144
   * - core previous-frame tree
     - 0.976 / 1.016
     - 0 / 0
     - 0.689 / 0.735
     - 0 / 0
   * - ``u_prev_crossbar``
     - 0.731 / 0.834
     - 0 / 0
     - 0.208 / 0.267
     - 0 / 0
   * - ``u_prev_extract``
     - 0.641 / 0.564
     - 0 / 0
     - 0.239 / 0.172
     - 0.003 / 0.001

The units came to 12.397 mW at full load (13.064 before) and the trees to
5.764 mW (5.682), in idle 1.102 and 0.861 mW (1.145 and 1.053).

Cut 1 took about 0.5 mW off each pass-through run (blend 0.19 mW, output
writer and median 0.17, mix tree 0.09, join 0.06), against 0.45 mW
estimated. Cuts 2 and 3
met their estimates in idle and at full load. The next-frame run fell less
than the budget assumed: with the root gates at the north pad, the
next-frame tree runs from the pad to the south bank, and it grew by 0.18 mW
in that run, where the previous-frame bank sits beside the pad. Pass-through
of the next frame therefore stays 2.8 points above that of the previous
frame.

Both pass-through ratios still miss 40%, by 3.9 and 6.7 points, with idle at
10.8% (1.2 points of margin). The budget found no further power that
pass-through spends and does not need. What remains is the passed stream's
receiver, FIFO, writer and capture, its static fetch and trees, and the
output side, all at the rate of convert mode, so the row in
``signoff/pending`` stays with these figures.
