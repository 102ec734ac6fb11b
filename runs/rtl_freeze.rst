RTL freeze and the frozen outline
=================================

Idle power
----------

On the last layout before the freeze, ``make power`` gave 2.63 mW of
standard-cell power in idle, 13.7% of full load. The power of every
instance, dumped from the same views, showed that 0.75 mW went into the free core clock tree
(95 buffers), 0.48 mW into the free video tree and 0.89 mW into flip-flops,
nearly all of it in the ungated ones. Of the 104 ungated core flip-flops, 80
were the read pointers and write-pointer synchronizers of the three input
FIFOs on the west edge and the write pointer and read-pointer synchronizer of
the output FIFO on the east edge, so the free core tree spanned the die.

The core side of each crossing FIFO now runs on the root-gated clock of the
path that pops or pushes it (previous, next, vector, mix). Nothing pops or
pushes while that gate is closed, and a pointer synchronizer that restarts
with a stale value only delays data. The bench passed unchanged (12 of 12). Its
layout, still on the planning outline, was judged with ``signoff run --only
slack,clocks,electrical,placement``: besides the open items it missed core
setup by 0.034 ns on one sequencer path and the slew limit on two pins of a
prev-frame extractor net (2.747 ns against 2.507). Neither recurred on the
frozen outline.

.. list-table::
   :header-rows: 1

   * - Layout
     - Ungated core flops
     - Idle, cells
     - Full load, cells
     - Idle ratio
   * - before (planning outline)
     - 104
     - 2.626 mW
     - 19.144 mW
     - 13.7%
   * - FIFO change (planning outline)
     - 24
     - 2.059 mW
     - 18.629 mW
     - 11.1%
   * - final layout, freeze pass
     - 24
     - 2.098 mW
     - 19.310 mW
     - 10.9%

Pass-through stays at 55.4% of full-load cell power. The compensated rows are
not fetched in pass-through, and blend and median are stopped. What remains is
work that pass-through shares with convert mode: the output FIFO's 1,344
storage flops and their clock tree (1.8 mW, all clocked on every push), one
frame path, the sequencer and the free trees.

Outline
-------

Sign-off measured 847,340 um2 of standard cells on the layout with the FIFO
change (scan, clock trees and repair included). With the 3.27 mm2 of RAMs at
53% this gives a core of 2,699.52 x 2,876.58 um (761 rows, aspect ratio 1.07)
and a die of 3.60 mm square. The outline is now set from that figure in
``flow/outline.tcl``. The first layout at the frozen outline, before the
stream-gate step below, gave:

.. code-block:: text

   die_area_um2=1.296e+07 core_area_um2=7.7654e+06 cell_area_um2=8.682e+05
   FAIL  slack        output_setup/func/slow_1p08V_125C: -0.64657 ns, clk_vid_in to vout_data[1]
   OPEN  clocks       port_skew/func/slow_1p08V_125C/vid_clk: 0.72316 ns (at most 0.6),
                      u_core.u_ddr_prev.fall_capture[5]$_DFF_NP0_/CLK at 3.499, mean 2.776
   OPEN  electrical   capacitance: u_prev_ram_3 A_DOUT[0] 66.06 fF (at most 64),
                      load_slew24013/X 315.4 fF (at most 300, test modes)

Test-mode hold, which missed by 10 ps on two endpoints, was met on it, and the
RAM read-data loads fell from 77 fF to 66 fF. On the final layout, with the
stream-gate step, the cells take 867,060 um2 (53.2% with the RAMs), global
routing ends with 2,402 tracks of overflow over the adjusted capacity (94 gcell
edges short of tracks) and the router with 0 violations.

Port skew
---------

Sign-off holds every vid_clk register on a port path within 0.6 ns of the mean
latency of all 2,331 vid_clk sinks (2.776 ns), not of the port registers
alone. On the first layout at the frozen outline the 27 rising-edge capture
flops reached 2.50 to 2.86 ns and the 27 falling-edge ones 3.13 to 3.50 ns,
because the input pad passes a falling edge 0.74 ns after the pin and a rising
one 0.14 ns after it. Each stream gate also sat behind 14 inverters that the
tree builder put ahead of it to balance it against the free branch.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Port skew
     - Other changes
     - Kept
   * - delay cells ahead of the port registers earlier than the latest
     - 0.774 ns
     - none
     - no, it moves the early ones away from the mean
   * - each stream gate taken off that chain, 0.45 ns earlier
     - 0.636 ns, rising capture now early (2.08 ns)
     - hold -0.004 ns on a RAM write-data input
     - no
   * - the same, 0.22 ns earlier
     - met (rising 2.31 to 2.76, falling 2.95 to 3.29 ns)
     - capacitance met; hold -0.066 ns at the slow corner on two prev-frame
       RAM write-data inputs
     - no
   * - the same, with 0.15 ns more hold margin at the RAM clock pins
     - met
     - hold met (worst +0.045 ns); three repair buffers 2 to 13 fF over
       300 fF
     - yes, commit 1fea8b5

The stream-gate step moves each of the three video stream gates' clock input
up the chain that the tree builder put ahead of it, to the net of the same
polarity nearest to 0.22 ns earlier, and removes the chain cells that then
drive nothing. The RAM write-data hold was estimated about 0.17 ns more
optimistic in the flow than in sign-off, so the flow now repairs with 0.15 ns
more hold uncertainty at the RAM clock pins alone; sign-off's constraints are
unchanged. Each attempt was judged with ``signoff run --only
slack,clocks,electrical`` on a copy of the flow; the kept one rebuilt
identically (the same DEF) from the committed flow.

Freeze pass
-----------

``make signoff`` at commit 09acca3 rebuilt nothing (the GDS was current), ran
the whole sign-off with ``--record`` in about 75 minutes (DRC 70 of them) and
then the own checks.

.. code-block:: text

   PASS  lock design size bench coverage structure placement antenna parasitics
         equiv corners clocks constrained exceptions sdc gatesim grid power macros
         rtl ir lvs drc goals
   OPEN  electrical   capacitance: 3 pins over; worst load_slew23541/X 313.4 fF (at most 300)
   OPEN  crossings    reset/rst_n
   OPEN  slack        output_setup/func/slow_1p08V_125C: -0.63235 ns, clk_vid_in to vout_data[1]
                      output_setup/func/typ_1p20V_25C: -0.22766 ns
   OPEN  mutants      23 of 30 caught
   OPEN  routing      top_layer: 56 nets above Metal5 (the ports' bond-pad pins)
   SIGNOFF OPEN mci_chip (not signed off): 24 passed
   figures: port_skew_ns=0.594 hold_slack_ns=0.045 ir_drop_pct=0.168 drc_violations=0
            cell_area_um2=867060 utilisation_pct=53.2 power_mw=75.95

   SCAN-SHIFT PASS (chains of 1946, 1971, 1970 and 1971 shift cycles)
   RESET-X PASS (63 RTL and 143 netlist signals)
   check_signal_layers: PASS (49,278 signal nets)
   MISS passthrough: standard cells at 55.4% of full load, limit 40%
   POWER FAIL (idle 10.9%, gated flops 97.0%)

Not done
--------

The video output window (-0.632 ns), the three repair buffers over their
capacitance limit, the reset crossings, the mutant score and pass-through power
remain open; see ``signoff/pending``.
