Pass-through power budget
=========================

This budget works from the standard-cell breakdown (``breakdown.rpt`` of
``make power``) of the layout without the pass-through cuts, release 1.2's,
which meets the idle limit with 0.3 points to spare and misses the
pass-through limit by about ten points. Every figure below is of that layout,
and the cuts in the design were chosen from it. The power document gives the
chip's figures.

Standard-cell power of release 1.2 (``make power``, mW):

.. list-table::
   :header-rows: 1

   * - Run
     - Power
     - Of full load
     - Limit
   * - Full load (W)
     - 18.745
     - 100%
     -
   * - Idle (I)
     - 2.198
     - 11.7%
     - 12%
   * - Pass-through, previous frame (P)
     - 9.313
     - 49.7%
     - 40%
   * - Pass-through, next frame (N)
     - 9.623
     - 51.3%
     - 40%

The arithmetic
--------------

At W = 18.745 mW, 40% allows 7.50 mW. Power that only pass-through spends
comes off the ratio directly, so P must lose 1.81 mW and N 2.12 mW of it.
Power that full load shares at the same rate comes off both sides, and a cut
of x mW gives (P - x) / (W - x). Reaching 40% that way takes
x = (P - 0.4 W) / 0.6, which is 3.03 mW for P and 3.54 mW for N. Such a cut
also raises idle's share, because idle does not fall with it: at
I = 2.198 mW, full load may fall by only 0.43 mW before idle reaches 12%.
Power that every workload spends (the idle base) lowers all three figures,
and it is the only kind of cut that helps both limits at once.

So a shared cut that takes the same power off both sides is worth
(W - P) / W squared, about 2.7 points of pass-through for each mW, and only if
idle falls with it, while a cut that only pass-through spends is worth 1 / W,
5.3 points for each mW. Trial 3 got only 1.2 points for each mW in the
previous-frame mode, because pass-through lost 0.68 mW where full load lost
0.96 mW.

Where the power goes
--------------------

Every row of the breakdown that takes 0.1 mW or more in some run is labelled
with one of three kinds:

* *needed*: pass-through needs it, at about the rate of convert mode;
* *not needed*: it runs in pass-through, but the function does not need it;
* *shared*: full load spends it at the same rate, idle included where the
  idle column says so.

.. list-table::
   :header-rows: 1

   * - Unit or tree
     - W
     - I
     - P
     - N
     - Kind
   * - ``u_blend``
     - 0.933
     - 0
     - 0.188
     - 0.187
     - not needed (the static lane's C6 to C8 registers)
   * - ``u_join``
     - 0.369
     - 0
     - 0.089
     - 0.108
     - not needed (the static lane's C6 register)
   * - core mix tree, buffers
     - 0.891
     - 0
     - 0.732
     - 0.732
     - shared, with the part under join and blend not needed
   * - core mix tree, local gates
     - 0.090
     - 0
     - 0.082
     - 0.082
     - as above
   * - ``u_fifo_out``
     - 0.850
     - 0.001
     - 0.852
     - 0.853
     - shared (0.67 mW of it is write data at every word's D pins)
   * - ``u_sequencer``
     - 0.568
     - 0
     - 0.560
     - 0.559
     - shared (tile counters clocked in every cycle)
   * - ``u_output``, ``u_output_timing``, ``u_ddr_out``
     - 0.943
     - 0.047
     - 0.873
     - 0.873
     - shared (the median of five is part of ``u_output``)
   * - video output tree
     - 0.114
     - 0
     - 0.114
     - 0.114
     - shared
   * - ``u_prev_crossbar`` / ``u_next_crossbar``
     - 0.731 / 0.700
     - 0
     - 0.208
     - 0.226
     - needed (static row)
   * - ``u_prev_extract`` / ``u_next_extract``
     - 0.641 / 0.648
     - 0
     - 0.239
     - 0.243
     - needed (static row)
   * - ``u_prev_fetch`` / ``u_next_fetch``
     - 0.330 / 0.335
     - 0
     - 0.164
     - 0.158
     - needed
   * - ``u_prev_writer`` / ``u_next_writer``
     - 0.413 / 0.415
     - 0
     - 0.414
     - 0.414
     - needed
   * - ``u_fifo_prev`` / ``u_fifo_next``
     - 0.531 / 0.520
     - 0.035
     - 0.531
     - 0.519
     - needed; 0.035 of the stopped stream's is idle base
   * - ``u_rx_prev`` / ``u_rx_next``
     - 0.350 / 0.348
     - 0.007
     - 0.350
     - 0.349
     - needed
   * - ``u_ddr_prev`` / ``u_ddr_next``
     - 0.212 / 0.200
     - 0.061
     - 0.212
     - 0.200
     - needed; 0.061 of the stopped stream's is idle base (pins with random values)
   * - core previous-frame tree / next-frame tree
     - 0.976 / 1.261
     - 0
     - 0.689
     - 0.967
     - needed, with the read side of the RAMs that the static row does not read not needed
   * - video previous / next tree
     - 0.274 / 0.235
     - 0
     - 0.274
     - 0.235
     - needed
   * - frame-path local gates
     - 0.115 / 0.112
     - 0
     - 0.064
     - 0.064
     - needed
   * - core free tree
     - 0.532
     - 0.532
     - 0.532
     - 0.532
     - shared, idle base
   * - video free tree
     - 0.784
     - 0.497
     - 0.642
     - 0.639
     - shared, idle base 0.497
   * - pad cells' core side
     - 0.271
     - 0.271
     - 0.271
     - 0.271
     - shared, idle base
   * - decap cells
     - 0.177
     - 0.177
     - 0.177
     - 0.177
     - shared, idle base
   * - ``u_video_control``
     - 0.101
     - 0.101
     - 0.101
     - 0.101
     - shared, idle base
   * - ``u_fifo_vector``
     - 0.161
     - 0.053
     - 0.052
     - 0.052
     - idle base (its free side)

The vector path, the compensated rows and the other frame's path are closed
in pass-through already, and are left out. The not-needed rows come to about
0.5 mW in either mode. The idle base is about 2.2 mW, and the half of it that
is not pad cells, decaps or the free video branch sits in the core free tree.

That tree reaches 40 registers and gates, yet it runs from the core clock pad
across the core, because the tree builder moved the root gates from beside
the pad to the middle of their own trees (the previous-frame gate 540 um
south of the pad, the next-frame gate 1,790 um), and because the core clock
also goes to the test muxes of the video and SPI clocks beside their pads.

Cuts
----

Estimates in mW, from the rows above. A minus sign lowers the figure.

.. list-table::
   :header-rows: 1

   * - Cut
     - W
     - I
     - P
     - N
     - Kind
   * - 1. Pass-through around join and blend: the static pair goes from C5
       to the output writer, and join and blend sit on a branch of the mix
       root that convert mode opens
     - 0
     - 0
     - -0.45
     - -0.45
     - not needed
   * - 2. Root gates held beside the core clock pad, and the core clock to the
       test muxes through a gate that test mode opens
     - +0.1
     - -0.25
     - -0.05
     - -0.05
     - idle base, against longer gated trunks
   * - 3. Output FIFO data isolated by quarter, sequencer counters on local
       gates (as measured on the trial 3 layout of the pass-through record,
       where the next-frame run also gained from a different tree)
     - -0.96
     - 0
     - -0.68
     - -1.06
     - shared
   * - Sum
     - 17.89
     - 1.95
     - 8.13
     - 8.06
     -
   * - Of full load
     -
     - 10.9%
     - 45.5%
     - 45.1%
     -

Cut 3 alone would put idle at 12.4%. It becomes possible only with cut 2.
Cuts 1 and 3 are in the design, and cut 2 without the gate for the test
muxes, which moved the vid_clk port skew beyond its limit (design review,
P12).

Cuts not made, with their estimates:

* A gate for each line RAM's read side under the frame path's root, open
  while that RAM has a read in flight: about -0.2 mW in P and N. The RAMs'
  capture registers already sit behind local gates, so only the branch
  buffers and the RAMs' clock pins would stop.
* Clock gates on the DDR capture of a stopped stream: about -0.06 mW in
  P and N and -0.15 mW in idle. The capture registers set the ``vid_clk``
  port skew, whose margin is 0.05 ns.
* Word gates in the input FIFOs: -0.2 mW in P and N, -0.3 mW in W. A layout
  with them failed the port skew (0.74 ns against 0.6 ns).

With all of these the projection comes to about 43% in both modes. The limit
of 40% would need about another 0.6 mW that only pass-through spends, and no
row labelled not needed is left. What remains in pass-through is the passed
stream's receiver, FIFO, writer and capture (1.5 mW), its static fetch and
trees (2.0 mW) and the output side (3.3 mW), all at the rate of convert mode.
