Mutants: first draw
===================

Sign-off's mutant check on the RTL, with the draw left at its default.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - Bench as first written (133371a)
     - 19 of 30
     - 17 of 20
   * - Bench with new tests (6272d99)
     - 23 of 30
     - 19 of 20
   * - Bench with power-mode checks (this record)
     - 26 of 30
     - 19 of 20
   * - Bar
     - 26 of 30
     - 14 of 20

The first run also showed that nine of the twelve runs failed from random start
states: the bench held ``rst_n`` low from time zero, so no asynchronous clear
ever acted. Every run now drives a falling edge of ``rst_n`` just after time
zero.

Six survivors are now caught: a short frame on the next stream alone
(``FRAME_SHORT`` with a wrong H), a vector marker in the middle of a vector,
pass-through of the next frame from reset, and three checks of ``LINE_CYCLES``
(a range from the throughput rule, an exact sum of tile costs in a quiet frame,
and a maximum whose longest line is not the last).

After the new tests seven survivors remained, and no test at the pins can reach
them in operation:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Change
     - Why the pins do not show it
   * - 1
     - the core's copy of the phase is never reset
     - the phase is loaded with the mode, which is idle after any reset
   * - 8
     - the mix root gate ignores the written mode
     - the gate only opens more often; nothing on the mix path changes state
       while idle
   * - 11
     - a row-B clock gate ignores its mode enable
     - row B loads more often only outside convert mode, where it is unused
   * - 15
     - a read-data register loads every cycle
     - the RAM holds its output from the last read
   * - 20
     - a clock gate's test enable stuck at 0
     - visible only with ``scan_en`` high; sign-off's set-aside proof timed out
   * - 24
     - the core side of a FIFO leaves reset one cycle early
     - a pair pushed in that cycle belongs to the old frame and is discarded by
       its tags
   * - 28
     - a status synchronizer stage is not reset
     - every read asks for a fresh copy before its data bits


Power-mode checks
-----------------

Three of these survivors only change which clocks run, so the power
modes are checked directly. The design's own bench may not reach inside the design, so the
checks sit in a second bench of the same top (``[[extra_bench]]`` in the
sign-off configuration). It is ``tb/mci_tb.sv`` again with
``tb/power_checks.sv``, which binds a watcher to every ``sg13g2_slgcp_1`` and
every RAM macro and follows the mode from the SPI writes, the frame starts and
the output valid at the pins. It runs ``idle``, ``passthrough``, ``modes``,
``leading``, ``stopping``, ``resets`` and ``workload``, about 13 s together.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Rule
     - Seen to fail on
   * - Stopped paths
     - The root gates of a path that neither the written mode nor the mode in
       force needs do not toggle, from 32 video cycles after the mode takes
       effect (leading frame start, idle at once, or the end of a reset). The
       blend stage's convert gates count as a path that only convert needs.
     - mix gate enable stuck at 1 (``idle``, cycle 40); next gate also open in
       pass-through of the previous frame (``passthrough``, cycle 679;
       ``modes``, cycle 11706); blend gate without its convert term
       (``passthrough``, cycle 8628)
   * - RAM enables
     - A RAM is enabled only while its path runs, and never while ``rst_n``
       is low. This covers idle and the other bank in pass-through.
     - line RAM enable tied high (``idle``, cycle 0)
   * - Read-data register
     - A line RAM's capture gate opens only in the cycle after a read of that
       RAM.
     - ``read_done`` stuck at 1 (``workload``, cycle 651)
   * - Test enable
     - With ``scan_en`` forced high in cycles 2 to 6 of the power-on reset,
       every gate passes every edge of its clock.
     - ``SCE`` tied low in ``clock_gate`` (``idle``, cycle 6)

Each bad input was a changed copy of one RTL file in a scratch folder, built
and run with the simulator outside the repository; none was committed. On the
RTL as it stands every power-mode run passes (sign-off ``--only
design,bench,coverage``, 3 of 3 checks, coverage 100.0% of lines and 99.5% of
branches). The new checks run only on the RTL: sign-off's gate-level runs use
the design's own bench, which is unchanged, and no gate-level run was made for
this record.

The mutant run (``--only mutants``, 153 s) caught three more survivors, all
in the power-mode runs. Its only fail was the open-items row for the
all-module bar, under which nothing failed any more, so the row was removed;
the run after that passed both items (149 s). The lines that caught them:

.. code-block:: text

   [816000] ERROR power: cycle 40: the mix path is stopped but
     mci_tb.dut.u_core.u_clock_control.u_gate_core_mix.u_cell.u_gate_watch toggles
   [8000] ERROR power: cycle 0: mci_tb.dut.u_core.u_datapath.u_next_ram_2.
     u_capture_gate.u_cell.u_gate_watch opens in a cycle that follows no read of its RAM
   [130000] ERROR power: cycle 6: mci_tb.dut.u_core.u_datapath.u_next_extract.
     u_c3_gate.u_cell.u_gate_watch passed 0 of 6 clock edges with scan_en high

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Change
     - Caught by
   * - 8
     - the mix root gate ignores the written mode
     - stopped paths, in the first cycles after reset in idle
   * - 15
     - a read-data register loads every cycle
     - read-data register, already during the power-on reset
   * - 20
     - a clock gate's test enable stuck at 0
     - test enable

Four survivors remain in the all-module draw and one in control logic. No
check of the power modes reaches them, and the bench has no way to see them
without naming registers inside the design:

* 1, the core's copy of the phase not reset: it is loaded with the mode at the
  first frame start and never read before.
* 10, the next frame's row-B interpolation gate ignoring the convert enable:
  the specification does not say which interpolation gates must stay closed
  in pass-through, so no check was written for it.
* 24, the core side of a FIFO leaving reset one cycle early, and 28 and 101,
  a status synchronizer stage not reset or inverted: the reset timing of a
  synchronizer is not specified at the pins, a pair pushed one cycle early
  belongs to the old frame, and every status read asks for a fresh copy.

The power-mode bench counts for sign-off's mutant and coverage checks but not
at a release, where only the design's own bench binds: there the figure is
still 23 of 30 (76.7%).
