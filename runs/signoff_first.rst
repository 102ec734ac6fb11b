First whole sign-off run
========================

``signoff run signoff/mci_chip.toml`` on the first routed chip with seal ring
and fill (RTL of commit 80a97e2 with the bench of 6272d99; layout of 05:11),
all three modes at the slow, typical and fast corners. It took 84 minutes,
most of it the DRC deck with the extra rules (5,026 s).

.. code-block:: text

   PASS  lock design size bench placement coverage antenna parasitics equiv
         corners gatesim exceptions constrained clocks sdc grid power macros
         rtl ir lvs drc goals
   FAIL  structure    2 latches not listed: u_scan_lockup_0, u_scan_lockup_1
   FAIL  crossings    13900 crossings with no [[crossing]] entry
   FAIL  routing      top_layer: 56 nets above Metal5: clk_core on TopMetal2 ...
   FAIL  electrical   pad pins over their Liberty slew and capacitance limits
   FAIL  slack        output_setup/func/slow -0.871 ns, output_hold/func/slow -0.840 ns;
                      recovery/shift/slow -8.279 ns (rst_n), hold/shift/slow -2.356 ns (scan_in)
   OPEN  mutants      23 of 30 caught
   ERROR record       runs/signoff.csv has no row for mci_chip
   SIGNOFF FAIL mci_chip (not signed off): 23 passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast (ns)
     - -0.871 / -0.393 / -0.078, all at the video outputs
   * - Hold slack, func, slow / typical / fast (ns)
     - -0.840 / -0.169 / +0.016, the worst at the video outputs
   * - Standard-cell area, placed cells
     - 853,394 um2, 47,484 cells (34,291 at synthesis)
   * - Core utilization
     - 55.8% of 2,699.5 x 2,736.7 um, die 3,460 um square
   * - Power at the workload (typical corner, whole run)
     - 50.07 mW, of which pads 33.61 and RAMs 1.64
   * - Static IR drop, VDD / VSS
     - 0.14% / 0.10% (1.67 mV worst), limit 1.6% at the workload's power
   * - DRC with density, LVS
     - 0 markers, 25 of 25 LVS items
   * - Router violations, antenna violations
     - 0, 0
   * - Clock insertion and skew (slow)
     - 3.49 ns, 1.11 ns; slew 124 ps at typical

Causes and fixes
----------------

* The lockup latches and the crossings were simply not listed yet. Both lists
  are now in the configuration, each crossing with its scheme.
* The output pads' pins drive the board's 10 pF, beyond their 2.6 pF Liberty
  limit but within their tables. They are now listed under
  ``[[timing.macro_pin]]``, as the architecture's review (R11) asks.
* The video outputs were timed against a forwarded clock whose latency the
  timer took through the output mux's data registers. A combinational
  generated clock on the select arc gives -0.33 ns of setup and +0.29 ns of
  hold on the same layout (``vid_out_clk.rst``).
* In shift mode rst_n was timed as a data input, and the tester's inputs
  changed at the clock edge, 3.5 ns before the tree's insertion. The tester
  now holds rst_n high in both test modes and drives inputs 5 to 10 ns after
  the edge.
* The top-layer item counts the ports' own pins on the bond pads, which are
  TopMetal2 by the kit's pad. No signal wire lies above Metal5, which the
  project's own check shows (``make check-signal-layers``). The item stays in
  ``signoff/pending`` with a reason starting 'tool:'.
* The record needs a first ``--record`` run.

Second pass
-----------

The same checks, less DRC, LVS, routing and the function group, on the
layout of 07:24 (after the fixes above, the DDR gating for idle power and
the hold repair in capture mode), ``--only
structure,crossings,slack,clocks,electrical,macros,sdc,constrained,exceptions,placement``:

.. list-table::
   :header-rows: 1

   * - Item
     - First pass
     - Second pass
   * - structure
     - 2 latches unlisted
     - pass
   * - output setup, func, slow / typical (ns)
     - -0.871 / -0.393
     - -0.480 / -0.139
   * - output hold, func, slow (ns)
     - -0.840
     - met
   * - recovery and hold, shift (ns)
     - -8.279, -2.356
     - met; hold -0.010 on 2 endpoints at the fast corner
   * - port skew, vid_clk, slow (ns, limit 0.6)
     - met
     - 0.654
   * - electrical
     - pad pins over their limits
     - RAM read-data load, 22 pins up to 77 fF (limit 64)
   * - crossings
     - 13,900 unlisted
     - listed; the reset scheme still fails on the reset pin's reach

The port skew is new: the DDR data capture flops now sit behind their
stream's root gate to save idle power (13.7% of full load, was 17.8%), and
the tree reaches them 0.65 ns after the mean of the port registers.
DRC and LVS were not run again on this layout.

Third pass: whole run on the latest GDS
---------------------------------------

``signoff run signoff/mci_chip.toml`` on the layout of the second pass
(rebuilt at commit 23d2a41), all modes and corners, in 75 minutes:

.. code-block:: text

   PASS  lock design size bench structure placement antenna parasitics equiv
         coverage corners constrained sdc exceptions grid gatesim power macros
         rtl ir lvs drc goals
   OPEN  mutants crossings routing slack clocks electrical (each in signoff/pending)
   FAIL  record       21 figures are not in runs/signoff.csv
   SIGNOFF FAIL mci_chip (not signed off): 23 passed

DRC with density and extra rules (0 markers) and LVS (25 of 25) now pass on
the latest GDS too. The record then got the bench, slack and placement
figures by ``--only bench,slack,placement --record``; whether that covers all
21 figures is shown only by the next whole run.
