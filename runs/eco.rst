Electrical ECO on the routed layout
===================================

The last whole sign-off of the frozen outline left three repair buffers over
their capacitance limit at the slow corner, in every mode:

.. code-block:: text

   load_slew23541/X                      300.000000  313.373627  -13.373607 (VIOLATED)
   load_slew23540/X                      300.000000  304.186371   -4.186348 (VIOLATED)
   load_slew23563/X                      300.000000  301.684143   -1.684118 (VIOLATED)

Each is an sg13g2_buf_1 that the flow's repair put in, driving one other
buffer over a long detour of the router. The flow repairs against its
placement and global-route estimates, which do not see the detour, and
sign-off times the slow corner with maximum RC, which for this kit is the
nominal extraction with 1.12 times the capacitance. A global capacitance
margin moved other items for the worse (``cap_margin.rst``), so the misses
are now mended after routing, on the extracted layout itself.

The stage
---------

``make eco`` (and so ``make gds``) runs ``flow/eco.tcl`` on
``5_route.odb`` and writes ``5_4_eco.odb``, which the final report and the
GDS merge read in place of the flow's density-fill step. Its key covers both
ECO scripts. A round goes as follows:

1. The layout is written as DEF and extracted by OpenRCX with the kit's
   rules, as sign-off extracts it (``flow/eco_extract.tcl``). The SPEF is
   scaled to 1.12 and 0.88 times the capacitance for the slow and fast
   corners and read at slow, typical and fast.
2. Capacitance, slew and fanout are checked at the three corners. Ports and
   the board-side pad nets are left out, since sign-off holds the pads' board
   load to their delay tables.
3. The driver of each failing net is tried at each larger size of its family
   (sg13g2_buf_1, _2, _4 and so on, without dont-use cells), and the smallest
   that keeps its net within 90% of every limit at every corner is taken.
4. Fill and decap cells within 20 um and two rows of a resized cell are
   removed, every other cell is locked, and the detailed placer legalizes the
   resized cells. A cell that moves further than 40 um (twice that reach)
   stops the stage. A new cell that repair put over a macro or a placement
   blockage, where the detailed placer places nothing, first starts beside
   the nearest logic cell on its nets (FLW-0791, with the distance), and the
   40 um count from there; the fresh extraction and the timing comparison of
   step 6 judge the result.
5. The wires of every net on a resized cell are removed, and incremental
   global routing, detailed routing, fill cells and the supply connections
   follow. Router violations or antenna violations stop the stage.
6. The layout is extracted again and checked.

Up to three rounds are run. The stage fails (non-zero exit, no database
written) while a violation remains, when no size clears a failing net, or
when the worst setup or hold slack at any corner turns negative, or, where
it was negative already in the flow's view, falls by more than 10 ps. Until
commit 3d334ce the stage let a slack that had been positive end up to 10 ps
below zero; it now stops on any such slack. With no violation it reports so and passes the routed layout on
unchanged.

The routed layout
-----------------

On a copy of the last routed layout (``5_route.odb`` of the frozen outline),
the stage found exactly the three sign-off misses and resized the three
buffers to sg13g2_buf_2 in one round. It removed 69 fill and decap cells,
rerouted six nets and placed 166 fill cells, and the fresh extraction showed
no violation. Two of the buffers moved by one row (3.8 um). The rerouted
nets left their detours, so their loads fell by half:

.. list-table::
   :header-rows: 1

   * - Driver (slow corner, sign-off's extraction)
     - Before
     - After
   * - load_slew23541
     - sg13g2_buf_1, 313.4 fF (limit 300), 1.99 ns at its load
     - sg13g2_buf_2, 146.0 fF (limit 600), 0.48 ns
   * - load_slew23540
     - sg13g2_buf_1, 304.2 fF, 1.94 ns
     - sg13g2_buf_2, 152.4 fF, 0.50 ns
   * - load_slew23563
     - sg13g2_buf_1, 301.7 fF, 1.93 ns
     - sg13g2_buf_2, 133.6 fF, 0.44 ns

The stage's own worst slacks (the flow's functional constraints, scan enable
free) did not move at any corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup before and after (ns)
     - Hold before and after (ns)
   * - slow
     - -0.6285
     - 0.2261
   * - typical
     - -0.2257
     - 0.0780
   * - fast
     - 0.0370
     - -0.0063

The setup misses are the video outputs (``vid_out_clk.rst``). The flow's
constraints differ from sign-off's modes, which set the scan enable, and
sign-off passes hold (below).

The stage took about a minute on two threads, and ``make gds`` with it two
and a half minutes. Two later runs by make, the last with the committed scripts,
wrote a database identical to the first, byte for byte (SHA-256
a0110fae...ff1c).

Sign-off
--------

``signoff run signoff/mci_chip.toml --only electrical,slack,routing,antenna``
(signoff 1.6d, 28 minutes, 1,699 s of them in routing) on the new GDS, against
the last whole sign-off of the routed layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Last whole sign-off
     - After the ECO
   * - electrical
     - open: 3 pins over their capacitance limit at the slow corner, in
       func, shift and capture
     - every item passes; only the pending row failed, as covering nothing
   * - slack
     - open: video output setup -0.632 ns slow, -0.228 ns typical; register
       setup 0.291 ns, hold 0.045 ns (shift, fast)
     - the same, open; register setup 0.291 ns, hold 0.045 ns
   * - routing
     - open on the top-layer item, since removed from the configuration
     - pass, 4 of 4 (no opens, shorts or rule violations)
   * - antenna
     - pass
     - pass

With the electrical pending row removed, ``--only electrical`` passed 28 of
28 items on the same GDS.

A failing run
-------------

To see the stage fail, it was run on a scratch copy whose constraints end
with ``set_max_capacitance 0.25 [current_design]``. It found 349 violations
(202 at the slow corner, 102 at typical, 45 at fast), could size none of the
204 drivers clear of a limit that every size shares, and stopped with make's
exit status 2 and no database:

.. code-block:: text

   Error: eco.tcl, 356 ECO: 349 capacitance, slew or fanout violations remain after round 1

Not done
--------

* The stage only resizes. A net whose driver is already at its largest size,
  or a fanout miss, stops it, and needs a split of the net by hand.
* It times the flow's functional constraints. Sign-off's shift and capture
  modes were judged only by the sign-off run above.
* DRC, LVS, clocks, power and the other sign-off checks were not run on this
  layout, nor a whole sign-off. Equivalence was not rerun: the netlist
  differs from the checked one by three buffer sizes.
* The stage was not tried on a layout of the changed floorplan.

Hold in the test modes
----------------------

The layout with the floorplan steps of ``runs/global_route_overflow.rst``
failed sign-off's slack check in the shift and capture modes at the fast
corner::

    fail hold/shift/fast_1p32V_m40C: -0.031833 ns (at least 0),
      u_core.u_reg_file.width[3]$_DFF_PN0_/Q to
      u_core.u_video_settings.settings[12]$_DFF_PN0_/D; 2 of 16886 endpoints miss

In the test modes every domain runs on ``clk_core``, so the settings paths
from the SPI register file to the video domain are timed for hold there. The
tree step pads them under the capture mode's constraints on placement
estimates, and release 1.0 had only 0.004 ns left on the same kind of path.
The ECO stage now judges hold in the capture and shift modes on its own
extraction, with the RAMs' clock pins at the requirements' 50 ps of
uncertainty as sign-off has them, and pads what is under 0.02 ns with
buffers, sizing only where the repair asks. Those cells are placed with every
other cell locked and their nets routed again, as for a resize. It fails
when a hold miss remains in either mode.

A first try with a margin of 0.05 ns and the tree step's 0.2 ns on the RAM
clock pins went after the RAMs' write data and inserted 299 buffers before
it was stopped. With 0.02 ns and the RAM pins as sign-off judges them:

.. code-block:: text

    Hold in capture mode: worst -0.0309 ns on the extracted layout
    Hold in capture mode: 246 cells added or changed, 5835 filler cells removed, 492 nets rerouted
    Hold in capture mode after the ECO: worst 0.0879 ns
    Hold in shift mode after the ECO: worst 0.0879 ns

Partial sign-off (slack, clocks, electrical) then passed, with hold at
0.088 ns in every mode and setup unchanged (0.058 ns, the video output at the
slow corner).

Hold in every mode at release 2.0
---------------------------------

The release 2.0 layouts came out of routing with the worst hold at 0.02 to
0.05 ns, under release 1.2's 0.088 ns: functional paths into the join stage,
which now sits on its own branch of the mix root, and test-mode paths from
the register file to the mode synchronizer, whose clock comes straight from
the pad branch now. The hold repair of this stage now runs in the functional
mode as well as in the two test modes, each with the sign-off constraints of
its mode and a margin of 0.1 ns:

.. code-block:: text

    Hold in func mode: worst 0.0668 ns on the extracted layout
    Hold in func mode: 1799 cells added or changed, 23506 filler cells removed, 3598 nets rerouted
    Hold in capture mode: worst 0.0036 ns on the extracted layout
    Hold in capture mode: 474 cells added or changed, 17201 filler cells removed, 948 nets rerouted
    Hold in shift mode: worst 0.1339 ns on the extracted layout
    Hold in func mode after the ECO: worst 0.1339 ns

Sign-off then read the worst hold at 0.134 ns in every mode, and
standard-cell power moved by less than 0.05 mW in every workload. A layout
whose root gates of the next-frame and mix trees stood in the middle of the
core stopped in this stage, since one hold buffer was legalized 94 um from
where repair put it; the 40 um limit held, and that layout was not kept.
