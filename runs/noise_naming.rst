Naming the nets of the crosstalk count
======================================

The noise mend of the release 2.2 stage needs the name of every net that
the repair counts as at risk, because it mends them one by one. The repair
gives only a count, and the check names the nets by trying each net that
the repair changed under dont_touch and seeing the count drop. On the trial
layout after the hold repair change, the stage stopped in its first check
at the slow corner, where 9 nets were counted and 7 were found by name.

Cause
-----

A net was named only when dont_touch on it lowered the count by exactly
one. The repair counts the nets that it creates as well, so a net that it
splits with two buffers in a row is counted twice. At slow, net23612 (five
RESET_B pins in ``u_core.u_rx_next``) took 2 out of the count alone and was
therefore passed over, which left 2 of the 9 unnamed. With every other net
of the layout under dont_touch, net23612 alone still gave a count of 2.

Fix
---

Each net is now named with the whole drop that it gives. When the nets that
the repair changed do not account for the count, the check searches every
other net in the fan-in of a set, reset or RAM pin (about 7,900 nets) in
groups, halving each group whose count drops. The named nets are then tried
together and must leave a count of zero, and the check still stops when
they do not account for the whole count. Details are in ``tools/README.rst``.

The stage's first check now names every counted net at each corner:

.. code-block:: text

   slow     fail  9 net(s) found, 1 over the warning, 1 RAM pin(s) over their slew aim, 1 net(s) short of sharper edges
   typical  fail  7 net(s) found, 1 over the warning, 0 RAM pin(s) over their slew aim, 0 net(s) short of sharper edges
   fast     fail  8 net(s) found, 0 over the warning, 0 RAM pin(s) over their slew aim, 0 net(s) short of sharper edges

.. list-table::
   :header-rows: 1

   * - Corner
     - Count
     - Named before
     - Named now
     - Nets that count twice
     - Time of the corner (s)
   * - slow
     - 9
     - 7, then stop
     - 8
     - net23612
     - 12
   * - typical
     - 7
     - not reached
     - 7
     - none
     - 11
   * - fast
     - 8
     - not reached
     - 6
     - net23352, net23611
     - 25

At fast no net is over the warning level, so ``_033_`` is not among the
first candidates, and the group search found it in 14 trials. The whole
first check, with the DEF write and extraction, took about 85 s of the
stage on 8 threads.

What failed
-----------

The stage (``make NUM_CORES=8 eco2-gds``) now stops in the first mend after
137 s:

.. code-block:: text

   Mend 1
   Error: eco_spares_finish.tcl, 57 noise: net _033_ is at risk with no pin to buffer

``_033_`` is the input of the ``spi_cs_n`` pad (``u_pad_spi_cs_n.u_cell``
pin p2c), and it drives only the delay cell load_slew23707. It is at risk at
all three corners and over the warning level at slow (0.65 of the supply)
and typical (0.63). The repair proposes no cure for it, and the mend places
its fallback buffer at the pins at risk on the net, of which this net has
none. The mend therefore has no plan for it, and the antenna, extraction and
timing checks after it did not run. No GDS was built.
