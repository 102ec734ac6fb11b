Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again from the requirements and the plan as it
then stood. Each row gives the failing case, its severity, the fix in the
specification (or the reason for none) and the bench run or flow step that
covers it. Bench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pair at x = 640 with a 1.5-pixel shift reads pixels 641 to 643, so C is
       interpolated between Cr(641) and Cb(642); an odd whole-pixel shift
       swaps Cb and Cr.
     - high
     - A compensated row reads four pixels from the even pixel e, and chroma is
       interpolated only between samples of its own kind (specification,
       Pixel computation).
     - ``workload``, ``conflicts`` (random odd and half-pixel shifts, compared
       with the model)
   * - R2
     - With H = 720, output line 715 waits for source line 720, which never
       comes.
     - high
     - Line y starts once source line min(y+5, H-1) is written.
     - ``conflicts`` (several whole frames)
   * - R3
     - With H = 64, line 0 of the next frame lands in the slot of line 60,
       which output lines 56 to 63 still read; vector RAM parity breaks too.
     - high
     - H is a multiple of 48, so line slots and vector parity run on unbroken;
       the ``HEIGHT`` register is in units of 48 lines.
     - ``conflicts``, ``spi`` (clamping of ``HEIGHT``)
   * - R4
     - In pass-through the unused frame's RAMs are never written, so a start
       rule or join that waits for both frames never starts.
     - high
     - The start rule and the frame join use only the frames that the mode
       uses; the static pixel bypasses the stopped blend and median.
     - ``passthrough``, ``modes``
   * - R5
     - Idle to convert: the stream's root gate opens at the marker, and the
       marker and first pixels are lost.
     - high
     - A new mode opens the gates it needs as soon as it reaches each domain;
       frame-start detection and the FIFO push stay on the ungated branch.
     - ``modes`` (first frame after each change compared whole)
   * - R6
     - A write 30 ns before a frame start reaches the core in time and the
       video domain one cycle late, so the two use different widths.
     - high
     - The video domain alone takes frame-timed settings at the leading frame
       start and sends the core its copy with the frame-start word.
     - ``modes``, ``leading``
   * - R7
     - A zero shifted into a reset synchronizer or soft-reset bit resets a
       domain in mid-shift and clears the chains.
     - high
     - In test mode every internal reset comes from ``rst_n`` through the
       bypass, and the soft-reset bits are masked.
     - scan shift simulation (``make scan-sim``)
   * - R8
     - An SPI reset synchronizer on ``clk_spi`` releases on the first two edges
       of the first transfer, losing two command bits.
     - high
     - The SPI shift logic is cleared by ``spi_cs_n`` alone; the register file's
       synchronizer releases within the address bits.
     - ``resets`` (SPI write in the first transfer after ``rst_n``)
   * - R9
     - With two pairs a tile, a 1-pixel shift at x = 640 spans three words.
     - high if TILE_PAIRS = 2
     - Each row keeps TILE_PAIRS + 1 words.
     - not covered: the chip is built with TILE_PAIRS = 1
   * - R10
     - Back-to-back 1280-cycle source lines gain 53 cycles a line and overrun
       the 12-line window after about 25 lines.
     - high
     - The source line timing rule is part of the interface; an early line is
       dropped with ``OVERRUN_PREV`` or ``OVERRUN_NEXT`` and never overwrites a
       live line.
     - ``overrun``
   * - R11
     - The output pad's Liberty limit is 2.6 pF against a 10 pF board, and the
       edge alignment has about 0.2 ns left.
     - high
     - Every output uses the 30 mA pad, held to its tables' range; clock and
       data go through matched output cells placed alike.
     - sign-off timing and electrical checks
   * - R12
     - The flow platform's 1024x64 Liberty has a 6.4e-14 pF read-data limit
       and no 256x32 views.
     - high
     - Both RAMs use the PDK's own views in synthesis, layout and sign-off.
     - synthesis and placement scripts
   * - R13
     - Write data needs 1.05 ns of hold at the slow corner; an early RAM clock
       leaves about 0.4 ns short, and the enables' setup is positive.
     - medium
     - About 0.5 ns of hold padding on each bank's write-data bus, hold
       repaired at both corners, address budget of about 8 ns.
     - sign-off timing

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At x = 0 with a 2-pixel shift left, Cr is clamped to pixel 0, which
       holds Cb; at the right edge Cb is clamped to a Cr pixel.
     - high
     - Luma is clamped to the nearest edge pixel and chroma to the nearest
       pixel of its own kind (specification, Edges).
     - ``edges``
   * - S2
     - With no vertical blanking a frame lasts 720 lines of 1388 cycles, and
       the next frame start cuts off output lines 714 to 719.
     - high
     - Interface rule: the next leading frame start comes at least D + H*P
       after the last.
     - ``conflicts`` (frames at the minimum spacing)
   * - S3
     - A dropped line is never written, so the sequencer waits for ever; a late
       output pair shifts every later pair.
     - high
     - A dropped line counts as written; pairs carry line and frame start
       tags, late pairs are discarded, and every frame start realigns the
       window and the output.
     - ``overrun``, ``errors``
   * - S4
     - In pass-through of the previous frame the next stream's marker leads,
       and the settings word would go through the stopped next path.
     - high
     - The leading frame start is the first among the streams that the newly
       written mode uses; every frame-start word carries the settings.
     - ``leading``
   * - S5
     - The source stops and the host writes idle; no frame start comes, so the
       gates stay open for ever.
     - medium
     - Idle is taken without a frame start once the frame in progress has
       finished, with a settings word to the core.
     - ``stopping`` (the power figure over its idle window shows whether the
       gates closed)
   * - S6
     - After an even number of settings writes the toggle is back at 0, so a
       video soft reset leaves the domain idle with default settings.
     - high
     - After any reset of the core or video domain, every setting is loaded
       from the register file once, whatever the toggle value.
     - ``resets``

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - At the top of a frame (y = 0, vertical shift of -4 lines) clamping puts
       both compensated rows on line 0, so they do share a RAM, against the
       plan's statement.
     - medium
     - Two requests for one word of one RAM are served by one read; the
       arbiter does not rely on the rows being in different RAMs.
     - ``workload``, ``edges``
   * - D2
     - The bench sees only the pins, so it cannot time a fetch request or a
       line inside the core.
     - low
     - ``LINE_CYCLES`` and ``FETCH_LATENCY`` are performance counters in the
       core, read over SPI.
     - ``workload`` (figures), ``spi``
   * - D3
     - The vector unit scales vectors on arrival, but the phase of the new
       frame reaches the core with the source frame-start word, which can come
       after the first vectors.
     - high
     - The vector stream's frame start comes 0 to 64 cycles after the leading
       source frame start, and its own frame-start word carries the phase.
     - ``modes`` (phase changed between frames)
   * - D4
     - The plan's per-frame stalls with a four-tile skid FIFO at C5 need a
       second issue point and a join that can fill.
     - low
     - Both frames share one issue stage, a conflict in either holds both,
       and the sequencer issues only with room in the output FIFO, so
       nothing after C0 stalls. Conflicts of the two frames then add, which
       the throughput figure includes.
     - ``workload``, ``conflicts`` (``LINE_CYCLES``)
   * - D5
     - A vector row that comes before its RAM is free would have to wait in
       the vector FIFO, which holds 32 of a row's 160 vectors, so the rest of
       the row would be lost part-way and the row would be half written.
     - medium
     - An early row is dropped whole, reads as zero vectors and sets
       ``VEC_LATE``, as the plan asks of an early or late row.
     - ``errors``
   * - D6
     - A trailing stream 64 cycles behind the leading one, with its lines at
       their latest, delivers line y+5 after output line y is due at the
       smallest legal D.
     - medium
     - The line deadline counts from the leading frame start, so a trailing
       stream has that much less room in each line.
     - ``conflicts``
   * - D7
     - When one stream of a converted frame stops early, the lines that need
       its missing lines are never fetched, so the other stream's later lines
       find their slots held.
     - low
     - Stated as the outcome: those lines may be dropped with the overrun flag,
       and the next frame start realigns both streams.
     - ``errors``

Found in the first full sign-off
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The clock is the data of the output muxes, so the 5% derates act on
       the 3 ns of tree from clk_vid_in to their selects with no common-path
       credit, and the pad rises slower than it falls: -0.632 ns of setup at
       the slow corner and -0.228 ns at typical.
     - high
     - Each bit is launched by a rising-edge and a falling-edge register
       beside the east pads, combined by an XOR, with the forwarded clock
       through the same XOR and drive cells from the same clock branch. Delay
       cells after the rising registers and in the forwarded clock centre
       each edge's window (specification, Video output window).
     - sign-off slack check, ``output_setup`` and ``output_hold`` in func at
       every corner (run record ``ddr_output.rst``); the bench's DDR output
       sampling for the same-edge relation
   * - F2
     - Pads take 53.8 of 75.6 mW at full load and the same in pass-through,
       so no design reaches 40% of total power. Standard cells were at 55.4%
       of full load in pass-through: the output FIFO clocked its 1,344
       storage flops on every push, and the passed frame path clocked its
       compensated rows.
     - high
     - The ratio is standard-cell power, as for idle, with core and pad
       power reported beside it. The output FIFO has a clock gate per word,
       and a branch gate in each frame path, open in convert mode only,
       clocks the compensated rows. Pass-through still misses its limit
       (power document, Pass-through).
     - ``make power`` (``passthrough``, ``passthrough_next``, with the
       breakdown by unit and clock tree)
   * - F3
     - The placer pulled each frame's extractors and interpolators into the
       spine, so 64-bit read words crossed the inner RAM row through two
       88 um gaps: 2,271 tracks over the adjusted global-route capacity and
       detours that fed the capacitance misses.
     - medium
     - The core is turned within the frozen die, so the gaps are 175.68 um.
       Placement regions holding the channel logic made global routing fail
       in every variant tried, so none is used (specification, Floorplan).
       The inner-row gaps are kept at 20% cell density, the west ends of the
       RAM rows are kept free of cells, and logic that synthesis moved out of
       the strip's units joins their regions, and the router routes without
       timing. Global routing still ends over the adjusted capacity, so the
       target of none is open (specification, Floorplan). The electrical ECO
       stage mends the last slew and capacitance misses.
     - global routing judge and floorplan check in ``make place`` and
       ``make gds`` (run records ``floorplan_turn.rst`` and
       ``global_route_overflow.rst``); sign-off electrical
   * - F4
     - Each domain's reset set the root gate enables asynchronously, so an
       assertion near a rising edge could cut a gated clock pulse short. The
       crossing check also read rst_n as reaching 929 registers, because
       synthesis built each reset synchronizer's test bypass with a consensus
       term that passes the raw reset in functional mode.
     - medium
     - The enables take their reset term from a two-flop synchronizer of the
       reset source with its reset tied off, and have no asynchronous set.
       The bypass and the SPI clear select are kit mux cells.
     - ``resets``, four-state reset check (``make reset-sim``), sign-off
       crossings
   * - F5
     - The top-layer limit counted the pads' pins, which the kit draws on
       TopMetal2, so 56 nets failed with no signal wire above Metal5.
     - low
     - The limit is removed. The project's own check holds signal wires to
       Metal2 to Metal5.
     - ``make check-signal-layers`` (and ``make check-signal-layers-bad``)
   * - F6
     - The bench does not check the power modes, so a stopped unit that keeps
       its clock, a RAM enabled in idle or a clock gate whose test enable is
       lost passes every run.
     - medium
     - A second bench binds watchers to every clock gate and RAM and follows
       the mode at the pins: stopped paths keep their root gates closed within
       32 video cycles, RAMs are enabled only on running paths, a line RAM's
       read-data register is clocked only after a read, and every gate opens
       with ``scan_en`` high (specification, Power and clock gating).
     - ``idle``, ``passthrough``, ``modes``, ``leading``, ``stopping``,
       ``resets``, ``workload`` with the power-mode checks (RTL only)

Review of the DDR output stage
------------------------------

The redesigned output stage (finding F1) was reviewed from the requirements
and the stage's RTL, constraints, flow steps and budget alone, with a timing
model of one bit on a hand-built tree. No fault of function or timing in
ordinary operation was found. The findings and what was done:

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 42

   * - Ref
     - Failing case
     - Severity
     - Disposition
   * - O1
     - The launch registers' output nets are not held, and their load includes
       the scan chain's wire, which stitching sets. About 0.08 ns of slow setup
       is lost for each 10 fF, so a rebuild with another chain order could use
       up the margin.
     - medium
     - Done. The clock-tree step puts each launch register's other loads
       (the next scan input and the XOR ahead of the other register) behind
       one buffer and holds the net from the register to its delay cell, so
       the register's load does not follow the chain order and no repair
       adds cells on the way to the pin. The offsets come from the delay
       cells alone (run record Video output window with per-edge launch
       registers, section Held launch nets).
   * - O2
     - In the scan modes the outputs also change after the falling edge of
       ``clk_core``, at a time that depends on the corner, so a strobe between
       about 28 and 34 ns can read either launch.
     - medium
     - The interface tells the tester to strobe the video outputs 35 to
       40 ns after a rising edge, in the low phase.
   * - O3
     - A reset asserted mid-line can pulse a pin for up to the rising delay
       cell's delay.
     - low
     - Stated in the interface; the resets stay, since the XOR loop would
       otherwise stay unknown.
   * - O4
     - The clock-tree step takes the driver of each falling register's clock
       pin to be its inverter without checking.
     - low
     - Done. The step stops (FLW-0778) unless each falling register's
       clock pin is driven by an inverter that drives that pin alone; seen
       to stop on a placed database with one register moved onto the net
       above its inverter.
   * - O5 to O8
     - Wording: the falling edge's lag, the trim buffer, ``clk_vid_out`` in
       test mode, and the reference edge of pixel 0.
     - low
     - Corrected in the specification and the interface.
   * - O9
     - The nets from the drive cells to the pads are held, so a drive cell
       placed far from its pad would fail only at sign-off.
     - low
     - Done. After global placement every bit's cells are placed on the row
       at its own pad's height, and each launch register's side buffer
       beside the register (specification, Video output window).

Review of the pass-through change
---------------------------------

The pass-through cuts (pass-through around join and blend, the join and
blend branch, the root gates beside the core clock pad, the output FIFO's
isolated quarters and the sequencer's counter gates) were reviewed from the
requirements and the changed sections of the specification and the power
budget alone. The review worked mode changes, each reset, the first cycle after
each gate opens, pass-through of each frame, scan and the budget's arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The budget projects 45% (43% with the cuts not made) against the
       limit of 40%.
     - high
     - Open. The budget finds no further power that only pass-through
       spends; the pending row and the release record give the measured
       figure.
     - ``make power``
   * - P2
     - The budget gave 1.2 points for each mW of a shared cut. The slope is
       (W - P) / W squared, 2.7 points; 1.2 was trial 3's measured result,
       where pass-through lost less than full load. Cut 3's figures are
       that trial's, in which the next-frame run fell by more than full load.
     - low
     - Corrected in the budget, which says where each figure comes from.
     - the budget's arithmetic
   * - P3
     - The median is not behind the new branch, yet the requirements stop it
       in pass-through.
     - medium
     - None needed. The median of five is combinational in the output writer,
       and its five inputs are registers of the blend stage, which take no
       clock in pass-through, so it does not switch. The breakdown shows
       ``u_blend`` at 0.003 mW in both pass-through runs.
     - ``make power`` (breakdown), power check on the join and blend gates
   * - P4
     - A convert tile still in C6 to C8 when a pass-through tile reaches C5
       would be pushed after it, or lost if both push in one cycle.
     - medium
     - A mode changes only when a settings word is taken, at a source frame
       start, which comes at least D + H*P after the frame before it, so the
       last output line was fetched one line period earlier and the pipeline
       is empty. The output writer gives a C8 pair priority. The bench's mode
       changes pass.
     - ``modes``, ``leading``, ``errors``
   * - P5
     - A frame start flush while pairs are in C6 to C8.
     - low
     - Works: the branch stays open while its valid bits are set,
       so the flush clears them. The pass-through probe delay is cleared by
       the flush as well.
     - ``resets``, ``errors``
   * - P6
     - Idle closes the mix root with pairs frozen in the pipeline, which
       would push stale data when it opens.
     - low
     - Holds: idle is taken only once no output is left
       to send, and the valid bits have an asynchronous reset.
     - ``stopping``, ``modes``
   * - P7
     - The sequencer's counter gates could miss a frame start that comes
       before the mix root opens, and reset does not open them.
     - low
     - The mix root opens on the written mode, ahead of the frame start,
       and the counters have an asynchronous reset. The gate enables are
       timed by sign-off like any other.
     - ``leading``, ``modes``, ``resets``, sign-off slack
   * - P8
     - Each reset while pairs are in C5 to C9.
     - low
     - The valid bits of join, blend and the probe delay are reset
       asynchronously, so the branch closes in reset. The data registers
       without a reset are not read while their valid bit is low.
     - ``resets``, ``make reset-sim`` (four-state, RTL and netlist)
   * - P9
     - The probe delay must run on the mix root and be cleared by flush and
       reset, and the interface must say that the counters still count to
       C9 in pass-through.
     - low
     - Done as described. The interface's performance counters section
       states it.
     - ``workload``, ``conflicts`` (``FETCH_LATENCY`` reads)
   * - P10
     - Pass-through of each frame, and a quarter of the output FIFO that
       becomes active.
     - low
     - Works. The isolation is decoded from the registered write pointer,
       so the first push into a quarter sees its data.
     - ``passthrough``, ``passthrough_next`` (power runs), ``modes``
   * - P11
     - With the root gates beside the pad, the gated trees carry their
       own trunks, and the tree builder could pad the free branch.
     - low
     - Measured on the release 1.2 netlist: idle 1.994 mW against 2.198 mW
       with the gates where the tree builder put them, full load 0.18 mW
       higher, and the vid_clk port skew at 0.537 ns.
     - ``make power``, sign-off clocks
   * - P12
     - A gate that only test mode opens, on the core clock to the video and
       SPI test muxes, adds delay in the test clocks and an untestable
       enable.
     - low
     - The gate was tried and dropped: it took a further 0.2 mW off idle
       but moved the vid_clk port skew to 0.81 ns, as the video tree is
       built under the core clock's.
     - sign-off clocks on that layout

Review of the output limit
--------------------------

The output limit of release 2.1 was reviewed from the requirements, the
changed sections of the specification and the interface document, the ECO's
patches, the limit block and the layout stage that inserts it, and the layout
that this stage produced. The review worked each mode with reserved samples, a
mode change with a convert pair still in C8, blanking, black pairs, stale lines
and reset, scan shift and capture, the DDR output window, and the limit block
against clamp(v, 4, 1019) for every input value.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The limit block drives only bits 2 to 0 of each lane. A sample of 0
       to 3 has bits 9 to 2 all zero and must become 4 (low bits 100). One
       of 1020 to 1023 has them all one and must become 1019 (low bits 011,
       bits 9 to 3 still all one).
     - none
     - Holds. The ten cells of each lane in the routed netlist, fed from the
       frozen D nets, give clamp(v, 4, 1019) for all 1024 values in all four
       lanes. The final netlist is proved equal to the patched RTL, and no
       register was added.
     - ``equiv``, ``rtl``
   * - E2
     - Each mode with reserved samples. A flat convert field of Y = 1 in
       both frames has a median of 1, which must go out as 4. Pass-through
       of the previous frame must send a Cb of 0 as 4, and of the next frame
       a Cr of 1023 as 1019. Samples of 4 and 1019 must pass unchanged.
     - none
     - Holds. The limit follows the select of median, static pair and
       pass-through pair, so every branch is limited. Idle pushes no pair.
     - ``modes`` with ``reserved``, ``passthrough``, ``idle``
   * - E3
     - The new case must put every reserved code into every lane (Y0, Cb,
       Y1, Cr) in every mode.
     - none
     - It does. Without the limit the model puts all eight codes, 4 and
       1019 into each lane in each of the case's four frames, on lines that
       are checked exactly. The case fails on the RTL without the limit
       (3,012 cycles), with the limit left out of any one lane (about
       1,230), and with the limit in convert mode only or in pass-through
       only (1,506).
     - ``modes`` with ``reserved``, the two planted faults of the ECO
   * - E4
     - A convert pair still in C8 when pass-through starts is sent from the
       first static pair and can carry a reserved code.
     - none
     - Holds, because the limit follows that select as well. The case does
       not arise in legal operation (P4). No bench run reaches it: a monitor
       counted no cycle with a C8 pair outside convert mode in ``modes``,
       ``reserved``, ``stopping``, ``resets``, ``leading`` and ``errors``.
     - ``equiv`` and ``rtl`` only, no bench run
   * - E5
     - Blanking, black pairs (underflow, core soft reset) and reset must not
       change.
     - none
     - Unchanged. Black pairs (64, 512) and the low pins of blanking and
       reset come from the output timing in the video domain, after the
       FIFO. Against the locked cases only limited samples differ, and the
       commands, register reads, segments and frame starts are the same.
     - ``idle``, ``errors``, ``resets``, ``make eco1-compare-cases``
   * - E6
     - A line that the window never received is limited, but the testbench
       checks no sample of a stale line. ``overrun`` has 49,920 pixels that
       the model leaves unchecked, and none of them holds a reserved code.
     - low
     - Done. The ECO's testbench checks that every sample sent with valid
       high lies in 4 to 1019, whatever the segment's kind. A line that never
       arrives is not fetched and goes out black, so the specification
       speaks of stale data in the window.
     - every run of the ECO's bench; ``equiv`` proves the logic
   * - E7
     - The twelve changed registers are scan flops. Their chain order or
       scan mux could be disturbed, and capture could lose hold.
     - none
     - Holds. Only their D pins moved. SCD, SCE, clock and reset of all 40
       word flops are as in release 2.0, and the scan mux is inside
       ``sg13g2_sdfrbpq``. The limit paths hold 0.316 ns at the fast corner
       in shift and capture, and the worst hold stays 0.134 ns.
     - ``make eco1-scan-sim``, sign-off slack in shift and capture
   * - E8
     - Capture takes the limited word, so scan patterns made from the
       release 2.0 netlist expect other values in these flops.
     - low
     - Done. The sources carry the limit, so patterns made from the
       hand-off netlist expect the limited word.
     - documentation
   * - E9
     - The DDR output window and the video domain's launch must not change.
     - none
     - Unchanged. No start cell moved, and no cell or net of the video
       domain changed. The 43 nets whose wires differ from release 2.0 are
       the word register's D nets and three neighbours beside the word
       register (E11). The worst setup at the slow corner is 0.179 ns before
       and after.
     - ``frozen``, sign-off slack and clocks
   * - E10
     - Latency and the word register's timing.
     - none
     - Unchanged latency, since the limit is combinational ahead of the same
       register, in C8 or in C5 for pass-through. The changed bits' setup at
       the slow corner fell from 4.66 to 3.53 ns. ``FETCH_LATENCY`` reads
       10.
     - ``workload``, sign-off slack
   * - E11
     - The layout stage reports 80 nets routed again, but the router also
       rerouted a scan link into bit 0, a scan enable branch and the word
       flops' tie-high, 83 in all. It also replaced 22 decap cells with
       plain fill.
     - low
     - The stage reports the 80 nets whose wires it removed and says that
       the router may move neighbours as well. The sign-off figure
       ``nets_rerouted``, taken against the start database, is the one
       recorded, and the run record lists the decaps removed.
     - sign-off ``goals`` (``nets_rerouted``), slack and ``ir``
   * - E12
     - The layout stage's comment gives the word's lanes as Y0, Cb, Y1 and
       Cr from bit 0. The word holds Cb in bits 9 to 0, Y0 in 19 to 10, Cr in
       29 to 20 and Y1 in 39 to 30, so ``eco1_limit0`` is the Cb lane.
     - low
     - Done. No function changes, since every lane has the same limit.
     - nothing needed
   * - E13
     - The pipeline table puts the limit in C8 and C9, but in pass-through it
       acts on the static pair in C5, which the pass-through paragraph does
       not say. The rule of 4 to 1019 is stated in both the interface
       document (Output stream) and the specification (Output limit).
     - low
     - C5 is named in the pass-through paragraph. Both documents keep the
       rule, each in its own terms: the interface document as the range at
       the pins, the specification as the formula of the computation.
     - documentation

Findings from the release 2.1 review
------------------------------------

These came from reading the records, configurations and layout picture of
release 2.1, and from one clean sign-off of it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The hand-off layout has no spare cells, so a late fix after the base
       layers are released needs every mask again.
     - medium
     - Done. The layout carries spare groups over the standard-cell area
       (specification, Floorplan, Spare cells) under its own configuration
       ``mci_chip_eco2`` with a ``[frozen]`` table. A metal-only change
       through them is a change of its own.
     - sign-off of ``mci_chip_eco2`` (frozen, goals); ``make eco2-check-spares``
   * - H2
     - The whole sign-off of every release does not fit one session.
     - medium
     - Done. ``make signoff`` builds the layouts without and with spares to
       GDS and signs off the one with spares in full, with every own check
       on it. ``make signoff-base`` signs off the layout without spares.
     - the release runs
   * - H3
     - The README's picture is 1,691 pixels and 3 MB.
     - low
     - Done. It is 1,000 pixels and 413 kB, and the full-size picture is
       kept beside the records.
     - ``make eco2-gds`` (``layout_small.png``)
   * - H4
     - Crosstalk into asynchronous pins is not reported on the routed,
       extracted layout.
     - medium
     - Done. The spare-cell stage reports it at every corner on its
       extracted layout, mends each net at risk with a buffer where it finds
       room, and checks again. A net that it cannot mend stands in
       ``signoff/pending``.
     - ``make eco2-noise``; the stage's noise report

Findings from the review of the spare-cell plan
-----------------------------------------------

The spare-cell plan was reviewed before it was built. The table gives each
finding and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - About 4 mm2 of free core at 200 um needs 50 to 100 groups, more than
       a budget of 2 to 3% of the logic cells.
     - high
     - Done. The budget is 3% of the standard-cell area, and the plan keeps
       within it and clear of every blockage (specification, Floorplan, Spare
       cells).
     - the stage's plan report; ``make eco2-check-spares``
   * - V2
     - The own scan and gating scripts fail on spare flops.
     - high
     - Done. Both recognise spares by name. Scan shift fails on a spare in a
       chain, the gated share is given with spares counted as ungated and
       without them, and the bad cases of both fail.
     - ``make eco2-scan-sim``, ``make eco2-power``, ``make eco2-bad-inputs``
   * - V3
     - The stage cannot write the hand-off views, which need the sign-off
       run's effective SDC.
     - high
     - Done. The stage ends at DEF, GDS, netlist and picture. The views and
       the spare list are built after the sign-off, by ``make eco2-handoff``.
     - ``make signoff``
   * - V4
     - Being near is not being usable: a new flop needs a clock leaf with
       room and a reset net, and a RAM input needs hold.
     - medium
     - Done. Every group has a delay cell. The spare list gives, per group
       and domain, the nearest leaf with a free load and its gates, the
       nearest leaf under the root gate alone and the nearest reset tree, and
       says where a new flop is not possible (S1 to S3).
     - ``make eco2-handoff`` (spare list and read-back), ``make eco2-spare-list-bad``
   * - V5
     - Spread-out ECO routing disturbs the thinnest margins.
     - medium
     - Partly as planned. With every other net held as special wires, some
       spare pins have no access, so the nets with wires over spare pins on
       Metal1 and Metal2 go to the router as well. Clock nets and the port
       registers' nets stay held, and the plan keeps 10 um from those
       registers and 5 um from their wires. The stage's timing check allows
       each worst slack, by mode, corner and check, to lose at most 2 ps
       against the layout without spares.
     - the stage's timing table; sign-off slack and clocks;
       ``make eco2-check-spares`` (clock nets changed)

Review of the spare cells
-------------------------

The requirements, the plan and the stage were read, and a trial layout with
spares and its spare list were worked through case by case: in each
region an inverted control bit, a changed reset value, one more term in an
enable, a new state flop in each clock domain, and one more term in a RAM
enable, against the mix, the distance and the clock and reset nets within
reach. Scan, the reset runs and the power figures were checked as well.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The spare list took any register's ``RESET_B`` net as a reset net,
       but most registers have ``RESET_B`` tied high, so the list named tie
       nets (already at eight loads) as resets.
     - high
     - Done. Nets driven by a tie cell are left out, and each reset net is
       given with the register at its tree's root. The read-back fails on a
       reset net driven by a tie cell.
     - ``make eco2-spare-list-bad`` (tied reset case)
   * - S2
     - Most listed core leaves sit behind a unit's own clock gate, and in the
       east output region every free core leaf is behind a word gate of the
       output FIFO.
     - medium
     - Done. The list names the gates above each leaf and the nearest leaf
       under the root gate alone, and the specification says where a
       free-running core flop needs a new leaf.
     - spare list; specification (spare cells)
   * - S3
     - The core reset tree has no sink near many groups, so a new reset flop
       there needs a long reset wire.
     - medium
     - Stated. The list says per group and domain whether a new flop can
       have a reset (``new_flop``).
     - spare list
   * - S4
     - No rule says what happens to a spare once it is used.
     - medium
     - Done in the specification and the integration notes: the spare is
       renamed, a new flop is stitched into its neighbours' chain, and the
       patterns are generated again.
     - the change that uses the spares
   * - S5
     - A changed reset value takes both of a group's inverters, and the
       chain link must stay on the true output.
     - low
     - Stated in the specification's mix table.
     - ``make eco2-scan-sim`` on that change
   * - S6
     - RAM enable pins were no reach targets: four RAMs were 211 to 234 um
       from the nearest group.
     - low
     - Done. The enable pins of every RAM are targets of the plan
       (specification, Floorplan, Spare cells).
     - the stage's plan report
   * - S7
     - Many nets beside spare pins were rerouted (scan links, scan-enable
       branches, two clock-gate enables, RAM enables and reset nets) and the
       specification did not say so, and the noise mend was not in the stage.
     - medium
     - Done. The record lists the rerouted nets by kind, the stage mends the
       noise nets before its timing check, and sign-off times every path.
     - the ECO 2 record; sign-off slack
   * - S8
     - The logic checks had not been run on the spares (tied inputs, open
       outputs, 170 extra registers).
     - medium
     - Run. Structure and equivalence pass on the layout with spares, and
       the frozen logic and clock-tree items fail only on the spare flops,
       which ``except`` lists.
     - sign-off structure, equiv, frozen
   * - S9
     - The tie-high net carries seven loads, so only one fix per group can
       take a constant 1 from it.
     - low
     - Stated in the specification. A fix can also take a 1 from an
       inverter on a tie-low net.
     - none needed
   * - S10
     - Records for H1 to H4, V1 to V5 and the review cases were missing.
     - low
     - Done (this section, the ECO 2 and release 2.2 records, the README).
     - documentation
   * - S11
     - The list had columns for the forwarded output clock, which has no
       registers, and two sentences were wrong (every register on a chain,
       column gaps excluded by their density cap).
     - low
     - Done.
     - documentation
   * - S12
     - Power of the spares: leakage only, about 0.3 uW at typical, and the
       gated share with spares counted as ungated.
     - none
     - Holds.
     - ``make eco2-power``
   * - S13
     - Spare flops after reset, scan of unused spares, names and the
       ``[frozen]`` table.
     - none
     - Hold. The spare flops are held in reset from power-up, the chains are
       those of the layout without spares, and no clock net changed but the
       one that the noise mend moved by about 1 um.
     - ``make eco2-reset-sim``, ``make eco2-scan-sim``, ``make eco2-check-spares``
