Release 3.1
===========

Release 3.1 is a new layout of release 3.0's sources. Three figures of the
release 3.0 layout were worse than release 2.2's: idle standard-cell power
(12.2% of full load against the limit of 12%), a crosstalk risk on the
spi_cs_n pad input, and global routing 27 tracks over the adjusted capacity
(11 before). All three came from the layout flow, so the flow was mended and
the chip laid out once more. The RTL differs from release 3.0's in comments
only.

Hold repair ahead of routing
----------------------------

Release 3.0's idle breakdown put 0.30 mW in its pads row, to which a cell at
the top level counts by the unit that drives it, so the hold cells on the
input pads' nets count there. They switch with the streams' data in every
mode, idle included. A walk from each input pad's output through delay and
hold cells found 116 such cells on the final layout of release 3.0, 26 from
the clock-tree step and the rest from global routing.

Global routing's view of these paths was not the cause. On release 3.0's
clock-tree database, routed again and timed on the global route, the path
from ``vin_next[3]`` to ``u_ddr_next.rise_capture[3]`` had 0.237 ns of hold
at the slow corner with no delay cell on it. Timed with sign-off's parasitics
on the signed layout, the same path arrives at 3.320 ns without its delay
cells against a required time of 3.092 ns, 0.228 ns of hold. The port to pad
delay is 0.218 ns in both. The release 3.0 record gave 1.88 ns extracted
from port to pad on its third layout; that figure was not found again, and
sign-off's SPEF holds no parasitics for the port nets.

The cause was the repair itself. By default the router's hold repair also
keeps slack in hand at ends that already meet the margin, and global
routing's repair had put two delay cells of 1.24 ns on the pad net of
``vin_next[3]``, ahead of the split to its two capture flops, where the
rising-edge flop had no need of them. The electrical ECO already padded only
the ends under its margin (release 3.0). The clock-tree step and global
routing now do the same (``tools/hold_repair.tcl``, ``hold_repair_options``;
``flow/grt_repair.tcl``).

.. list-table::
   :header-rows: 1

   * - Hold cells
     - Release 3.0
     - Release 3.1
   * - Clock-tree step (functional and capture mode)
     - 436 and 146
     - 421 and 140
   * - Global routing
     - 960
     - 390, and 178 on the whole route (below)
   * - Electrical ECO (functional and capture mode)
     - 73 and 66
     - 83 and 63
   * - Delay and hold cells on the input pads' paths
     - 116
     - 43

The 43 left are mostly one ``sg13g2_dlygate4sd3_1`` on each falling-edge
branch, which takes the clock pad's slower falling edge.

Global routing
--------------

On release 3.0 the first whole route ended 6 tracks over the adjusted
capacity. The incremental routes of the repairs that follow (1,022 buffers
from the design repair, which also buffers against crosstalk, then the 960
hold buffers) ended at 32, 35 and 27. On the new
layout the first route ends at 10 and the incremental routes at 34, 30 and
18, so fewer hold buffers alone did not settle it. Global routing now routes
every net again as a whole after its repairs (``flow/grt_reroute.tcl``), and
the router then ends at 6 tracks on 6 gcell edges, all with free tracks.

The first try of the whole route stopped at the judge: the ends that the hold
repair had left at its margin moved with their wires, and fast hold missed by
0.066 ns on a RAM's write data and by 0.013 ns on ``u_fifo_vector``. The hook
now repairs hold once more on the new routes (278 ends, 178 buffers) and
routes those cells incrementally; it goes through the repair wrapper of
``flow/grt_repair.tcl`` and stops (FLW-0788) when that hook was not sourced,
which a session that sourced the whole-route hook alone on a global-route
database showed once. The judge reads the worst hold at 0.100 ns (fast,
core_clk) with the same 6 tracks:

.. code-block:: text

    Overflow: 6 tracks over the adjusted capacity, 0 gcell edges short of tracks.
    fast  hold core_clk        0.100  u_core.u_fifo_out.storage[5][41]$_DFF_P_/SCD
    fast  hold vid_clk         0.103  u_core.u_fifo_vector.storage[22][3]$_DFFE_PP_/SCD
    Global route judged fit for detailed routing.

On the layout of the previous flow change, before the pad buffers below, the whole route had
given 20 tracks, as many as the incremental routes, so the figure moves by
more than a dozen tracks with small changes of placement, as the
global-routing record found before.

The 6 tracks lie where the records of release 2.0 to 2.2 put the remaining
overflow: four at the RAM row ends beside the west strip (x 504 to 533 um, at
y 778 and 2,246 to 2,261 um) and two at the west edges of the inner-row gaps
at the channel mouths (x 1,447 to 1,483 um). None lies at the output bits on
the east edge or at the scan input pads. The router ends its rounds once every
edge keeps free tracks, so these single tracks stay; the target of
no overflow is still missed (``signoff/pending``).

Pad inputs ahead of set and reset pins
---------------------------------------

The spi_cs_n pad drives its net alone over about 350 um of wire, since the
previous frame's RAM row lies between the pad and the nearest rows: the
nearest free site is at the channel mouth, 383 um from the pad's output by
the clock-tree step's measure. Trials on release 3.0's signed layout, each
judged by the noise check at the slow corner on the flow's extraction, show
what its figure depends on:

.. list-table::
   :header-rows: 1

   * - Trial
     - Noise check at slow
   * - As signed (``sg13g2_dlygate4sd2_1`` as the receiver)
     - 0.64 of the supply, over the warning
   * - The parallel ``spi_mosi`` pad wire moved 5 um away
     - 0.63
   * - The net's spacing rule at 2 um, and at 6 um
     - 0.64 and 0.64
   * - The net's R and C scaled to 0.7, 0.5 and 0.45 times
     - counted, below the warning
   * - Scaled to 0.4, 0.35 and 0.3 times
     - not counted
   * - ``sg13g2_buf_2`` as the receiver
     - counted, below the warning
   * - ``sg13g2_buf_16`` as the receiver
     - not counted

The neighbours do not move the figure, the length of the wire and its
receiver do, and no row lies within the 140 um of wire that the scaling
allows. ``flow/pad_nets.tcl`` now gives each input pad whose net leads to a
set or reset pin, through any logic and with the case analysis set aside,
one held ``sg13g2_buf_16`` on the free site nearest the pad, alone on the pad
net, with the net at three times each layer's spacing. That takes ``rst_n``,
``spi_cs_n`` and ``test_mode`` (202.5, 383.2 and 201.9 um from their pads).
The spare-cell stage's noise check then finds no pad net; it found one
internal net (``net23709``, driven by a ``sg13g2_buf_8``, counted at the
slow and typical corners below the warning), and its mend cured it with one
buffer. ``make eco2-noise`` on the final layout:

.. code-block:: text

    slow     pass  0 net(s) found, 0 over the warning, 0 RAM pin(s) over their slew aim, 0 net(s) short of sharper edges
    typical  pass  0 net(s) found, 0 over the warning, 0 RAM pin(s) over their slew aim, 0 net(s) short of sharper edges
    fast     pass  0 net(s) found, 0 over the warning, 0 RAM pin(s) over their slew aim, 0 net(s) short of sharper edges


Layout
------

The layout is ``make gds`` and ``make eco2-gds`` at 8 threads in the working
build, from the clock tree on, with the flow of commit 9fa4c90 (25 min for
global routing to the GDS with spares). The
same layouts came out of ``make gds`` and ``make eco2-gds`` from an empty
build in a clean clone at commit 1f3c165 (16 min 35 s, beside a sign-off run),
with the same DEFs (md5 ``c7059608`` without spares, ``39d0db8e`` with them)
and the same synthesized netlist as the working build. The RTL's comment
changes left the netlist as it was. After the sign-off, comments of the flow
and of ``tools/`` were restated at commits ee80d17 and 709f90e; an empty build
of commit 155820f in another clean clone (19 min 3 s) gave the same two DEFs
and netlist again, and so did the working build at commit 35be366, which
adds the whole-route hook's stop (FLW-0788), rebuilt from the floorplan on.

The electrical ECO's table on its own extraction, worst slack by corner (the
hold rows carry the flow's 0.2 ns uncertainty on the RAM clock pins; with the
requirements' 50 ps there the worst hold in every mode is 0.1003 ns):

.. code-block:: text

    corner   check      before      after
    slow     setup      0.2998     0.2998
    slow     hold       0.0550     0.1463
    typical  setup      0.4290     0.4290
    typical  hold       0.1367     0.1562
    fast     setup      0.4484     0.4484
    fast     hold       0.0179     0.0179

The spare-cell stage places 83 groups (1,743 cells, 24,547 um2, 2.88% of the
852,873 um2 of standard cells), displaces 518 filler cells and 2,183 decaps,
routes 498 tie nets and releases 500 nets beside spare pins to the router.
Four registers lie beyond 200 um of a spare flop, at most 208.1 um (bit 5 of
both vector RAMs' read data and the two capture flops of ``vin_next[3]``), and
are listed in the spare list with their distances, none beyond 300 um; at
release 3.0 none was beyond 200 um. This misses the aim of every register
within 200 um, and ``signoff/pending`` lists it (spare_reach). Every RAM enable pin lies within 177.3 um. The noise
mend added one buffer. The stage's timing check read the worst setup
(0.2999 ns) and hold (0.1003 ns) unchanged, and no slack lost more than
0.15 ps.

Power
-----

``make eco2-power`` on the layout with spares, over the same windows as
release 3.0 (full load over output lines 6 to 13):

.. list-table::
   :header-rows: 1

   * - Workload
     - Release 3.0 (mW)
     - Release 3.1 (mW)
     - Share of full load
     - Limit
   * - Full load, standard cells
     - 19.126
     - 18.902
     - 100%
     -
   * - Idle from reset
     - 2.328
     - 2.143
     - 11.3%
     - 12%
   * - Idle after conversion
     - 2.324
     - 2.139
     - 11.3%
     - 12%
   * - Pass-through, previous frame
     - 8.689
     - 8.499
     - 45.0%
     - 40%
   * - Pass-through, next frame
     - 9.077
     - 8.874
     - 46.9%
     - 40%

Idle fell by 0.185 mW, 0.172 mW of it in the breakdown's pads row (0.299 to
0.127 mW), where the input paths' hold cells count. Against release 2.2 (1.961
mW) idle is still 0.18 mW higher. No unit breakdown of release 2.2 is kept;
against the rows of the power budget, which come from release 1.2's layout,
the free ``clk_vid_in`` tree rose from 0.497 to 0.567 mW, with the video
clock changes of release 3.0 (the capture flops' buffers and the DDR output
branch placed for the port skew), ``u_video_control`` from 0.101 to
0.114 mW, and the free ``clk_core`` tree fell from 0.532 to 0.475 mW and the
pad cells' row from 0.271 to 0.127 mW. The rest of the idle base is
``u_clock_control`` (0.110 mW), the DDR receivers' stopped streams (0.061 mW
each), ``u_fifo_vector`` (0.053 mW) and the decaps (0.174 mW). Pass-through
stays over its limit (``signoff/pending``).

Sign-off
--------

The whole sign-off of ``mci_chip_eco2`` with ``--record`` ran in a clean
clone of commit 1f3c165, on the layouts of the working build, from 10:01 for
2 h 50 min; 2 h 4 min of it went to one part of the kit's DRC deck, beside the
own checks and the empty build above. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

    PASS  bench        17 of 17 items passed
            note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        51 of 51 items passed
    PASS  clocks       18 of 18 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      4 of 4 items passed
    PASS  lvs          25 of 25 items passed
    PASS  drc          3 of 3 items passed, 9912 s
    PASS  goals        5 of 5 items passed, 0 s
            note: cells_added = 1744, with no bound
            note: nets_rerouted = 715, with no bound
    PASS  faults       10 of 10 items passed, 256 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mci_chip_eco2: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 3.0
     - Release 3.1
   * - Worst setup, func (slow, typical, fast), ns
     - 0.290, 0.420, 0.438
     - 0.299, 0.429, 0.448
   * - Worst hold, func (slow, typical, fast), ns
     - 0.157, 0.131, 0.101
     - 0.140, 0.158, 0.100
   * - Worst hold, shift and capture, ns
     - 0.100
     - 0.100
   * - vid_clk port skew (slow, typical, fast), ns
     - 0.422, 0.247, 0.166
     - 0.420, 0.221, 0.157
   * - Output setup and hold at slow, ns
     - 0.290 and 0.416
     - 0.299 and 0.419
   * - Cell area with the spares, um2
     - 882,334
     - 877,444
   * - IR drop at 1.0 times (VDD, VSS)
     - 0.18%, 0.12%
     - 0.18%, 0.12% (2.13 and 1.45 mV)
   * - Mutants caught (control logic)
     - 26 of 30 (19 of 20)
     - 26 of 30 (19 of 20)

Own checks
----------

``make eco2-checks`` ran in the working build on the same layouts while the
sign-off ran (44 min): scan shift (chain lengths 1962, 1982, 1982 and 1982,
no spare flop on a chain), the four-state reset runs (63 RTL and 143 netlist
signals known), the signal layers (47,218 nets, none above Metal5), the pin
list (equal to ``doc/pins.rst``), clocks by domain, the IR drop at 1.25 times
full load (2.67 mV, 0.22%, on ``VDD`` and 1.81 mV, 0.15%, on ``VSS``), the
spare check (83 groups, four registers listed beyond 200 um, none beyond
300 um) and its three bad layouts, the spare list and its two bad lists, the
noise check (no net found at any corner) and the bad inputs of scan and
gating passed. Power failed on pass-through alone (45.0% and 46.9%), which
``signoff/pending`` lists. The hand-off views failed in that run because the
sign-off's report did not exist yet, and ``make eco2-handoff`` ran again once
the sign-off had ended: its views (14, with the spare list) were built and read back, and the netlist, timed again with each corner's SPEF and each mode's SDC, gave sign-off's worst setup and hold in all 18 figures (three modes, three corners, setup and hold) (6 min). ``make ci`` passed from a clean clone
with an empty ``HOME`` at commit 1d292ca in 7 min 58 s, and at commit 155820f
in 7 min 2 s.

Not done
--------

* Global routing still ends 6 tracks over the adjusted capacity, at the RAM
  row ends and channel mouths (``signoff/pending``).
* Pass-through power stays at 45.0% and 46.9% (``signoff/pending``).
* Four registers lie beyond 200 um of a spare flop (at most 208.1 um), a
  loss against release 3.0 that this layout did not mend
  (``signoff/pending``).
* How the idle rise since release 2.2 splits by unit was read against the
  power budget's release 1.2 rows, not against a breakdown of release 2.2,
  which was not rebuilt.
