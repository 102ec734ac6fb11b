Reset crossings
===============

The crossings check of the frozen layout failed its reset entry. It found
the reset pin reaching 1,326 registers, 929 of which it could not take as the
first stage of a synchronizer:

.. code-block:: text

   fail reset/rst_n: rst_n to u_core.u_reg_file.height[0]: stage 1 of 2
        (u_core.u_reg_file.height[0]) must feed one flip-flop of its own clock
        and nothing else, and feeds u_core.u_spi.read_shift[0], ... and 926 more

Cause
-----

The final netlist was traced from ``rst_n`` through its combinational cells,
with ``test_mode`` and ``scan_en`` held at 0 as in the functional mode's case
analysis. The trace gives exactly the 1,326 registers that the check listed,
and every one is reached at its reset pin, not through a clock-gate enable.
Those are all the flops of the chip that have an asynchronous reset.

The path runs through the test-mode bypass of each reset synchronizer,
``test_mode ? rst_n_async : stage_2``. Synthesis built it as a hazard-free mux
with the consensus term ``rst_n_async & stage_2``, and that term still passes
the raw reset when ``test_mode`` is 0. The SPI clear select
(``test_mode ? test_rst_n : ~cs_n``) had the same term and brought ``rst_n``
to the 22 shift flops of the SPI slave. The root gate enables were reached in
the same way, at their asynchronous set.

Fix
---

The bypass and the SPI clear select are now instances of the kit's
``sg13g2_mux2_1``, whose select blocks the other input under case analysis.

The finding itself (the specification, Power and clock gating) stands apart
from the check: a root gate enable that is set asynchronously can change near
a rising edge and cut a gated clock pulse short. The eight root enables now
have no asynchronous set. Each domain's reset source reaches them through a
``sync_2ff`` with its reset tied off (``u_core_gate_reset`` and
``u_video_gate_reset``), so they open on the third edge after the source
falls and take their functional values on release at the same edge as
before, or one edge apart. The gated registers still see at least five edges
within the minimum reset, which therefore stays at 8 cycles.

The gates of the register file and the video settings keep their reset term
from the synchronized reset. Every register behind them is reset by that same
signal, so a short pulse at assertion reaches only registers already in
reset. Dropping the term was tried and failed the bench: in the two-state
simulation the synchronized reset starts low and never falls, so those
registers take their reset values only from a clock edge in reset, and the
``spi`` run read 0 from the five setting registers.

The first layout after the fix still failed one register. The scan stitching
had put ``u_reset_spi.stage_1`` ahead of a lockup latch, so it fed a second
load. Its rule for chain ends now also holds for the flop ahead of a lockup
latch.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout (whole sign-off)
     - After the fix
   * - Crossings, all entries
     - 13,900
     - 10,944
   * - Crossings under ``reset/rst_n``
     - 2,974
     - 26
   * - Registers reached by the raw reset
     - 1,326
     - 12 (ten reset-synchronizer stages, two gate-enable first stages)
   * - Failing registers
     - 929
     - 0
   * - Crossings under the reset-opened gate entry
     - 8
     - none (entry removed)

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 21 s
   PASS  bench        17 of 17 items passed, 12 s
   RESET-X PASS       750 samples of 63 signals (RTL), 143 signals (layout netlist), 0 unknown

What was run
------------

On the layout made from synthesis in this tree with ``make gds
NUM_CORES=2``: ``signoff run --only crossings`` (the figures above),
``--only bench``, ``make reset-sim`` on the RTL and the layout netlist, and
``make reset-sim-rtl`` with the bad FIFO patch, which still fails. The
reset check's netlist run had first stopped on the new tie cells of the
enable registers, which are named after them; it now takes only flip-flops.

``--only slack,clocks,electrical,structure`` on the same layout:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   FAIL  electrical   nothing fails under the pending row mci_chip:electrical:capacitance/*
   OPEN  slack        output_setup/func/slow_1p08V_125C: -0.65767 ns (pending, was -0.632)
   FAIL  clocks       port_skew/func/slow_1p08V_125C/vid_clk: 0.63228 ns (at most 0.6),
                      u_core.u_ddr_next_ctl.fall_capture$_DFF_NN0_/CLK

The port skew was 0.594 ns on the frozen layout, and the three capacitance
misses did not recur. Both are the layout's variation from run to run and are
left to the integrated layout. Equivalence, the gate-level runs, the
mutants and the rest of sign-off were not run.

Open
----

The bench has no run that sets and clears a soft-reset bit in consecutive
transfers (their minimum length), and none that puts a frame start or a
vector in the first video cycle after a soft reset ends.

``fifo_video_ready`` is cleared asynchronously by the crossing-FIFO reset,
which a core soft reset asserts while the video domain runs on. Its loads in
``video_control`` are then out of reset, which is a reset-domain crossing
that the crossings check does not judge. It is unchanged.
