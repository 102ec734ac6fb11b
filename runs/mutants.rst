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

Seven survivors remain, and no test at the pins can reach them in operation:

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

The all-module bar stays open in ``signoff/pending`` with this figure.
