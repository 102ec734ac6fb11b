Integration notes for the motion-compensated interpolator chip
==============================================================

``mci_chip`` sits between the converter's motion-estimator chip, which sends
it the previous and next source frames and the block vectors, and the FPGA
frame store, which takes its interpolated 720p50 output. This note is for the
board and system engineers. It collects what the board must supply and what
the system software must do, and lists the views handed to chip integration.
The pins and registers themselves are specified in the interface document, the
computation and budgets in the specification, and the pad positions in the pin
list.

Supplies and pads
-----------------

The chip has 76 pads on a 3.60 mm square die: 56 signal pads and 20 supply
pads. The core runs from ``VDD`` and ``VSS``, and the pad drivers and
receivers from ``IOVDD`` and ``IOVSS``. Every pad cell also takes ``VDD`` and
``VSS`` for its core side, from the pad ring.

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 48

   * - Net
     - Nominal
     - Timed range
     - Pads
   * - ``VDD``
     - 1.2 V
     - 1.08 to 1.32 V
     - five: one each on the west, north and south edges, two on the east
   * - ``VSS``
     - 0 V
     -
     - five, beside the ``VDD`` pads
   * - ``IOVDD``
     - 3.3 V
     - 3.0 to 3.6 V
     - five, placed as the core pairs
   * - ``IOVSS``
     - 0 V
     -
     - five, beside the ``IOVDD`` pads

The timed ranges are those of the sign-off corners: slow at 1.08 V, 3.0 V and
125 C, typical at 1.2 V, 3.3 V and 25 C, and fast at 1.32 V, 3.6 V and -40 C.
Every pad of a net must be connected on the board, because the core grid is
fed from all ten core supply pads. The static drop on each core rail is given
in the IR drop section of the power document.

Signal inputs use ``sg13g2_IOPadIn`` and every output uses
``sg13g2_IOPadOut30mA``. The design is timed with each output driving 10 pF
and each input driven by a strong buffer with a sharp edge, so a board load
above 10 pF, or a slow input edge, must be checked against the timing models.
The side, order and coordinates of each pad are in the pin list.

This project does not specify, and has not analysed, the following; the
board design must take them from the pad library's supplier:

* The order in which ``VDD`` and ``IOVDD`` may come up and go down. The
  power-up steps below assume both supplies are stable before the clocks
  start.
* The input pads' switching thresholds and hysteresis. The pad library's
  Liberty files carry timing and power only, and its own notes give
  simulated input bandwidth and output drive, not levels.
* ESD ratings of the pads, and latch-up.
* The package. Each signal and supply pad carries a 70 um square bond pad
  (``bondpad_70x70``) at the die edge, at the coordinates of the pin list.

Power-up and reset
------------------

Every register is reset by ``rst_n``, which is asynchronous and active low.
The core and video domains are released on their own clocks, and the SPI
domain on the first rising edges of ``clk_spi`` of the next transfer, before
any register can be written. The board must therefore start the clocks before
it releases ``rst_n``:

1. Apply the supplies, with ``rst_n`` held low and ``test_mode`` and
   ``scan_en`` low.
2. Start ``clk_core`` and ``clk_vid_in``.
3. Hold ``rst_n`` low for at least 8 cycles of both ``clk_vid_in`` and
   ``clk_core`` while both run, then release it.
4. Program the registers over SPI (see below). Until the first frame of a
   mode other than idle, the output valid stays low.

The two soft resets in ``CTRL`` restart one domain without touching the
other. Their effects and minimum lengths are given in interface, Resets.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 52

   * - Pin
     - Frequency
     - Period
     - Use
   * - ``clk_core``
     - 104 MHz
     - 9.615 ns
     - core datapath and RAMs; 20 MHz scan clock in test mode
   * - ``clk_vid_in``
     - 50 MHz
     - 20 ns
     - forwarded with the source streams; DDR capture, stream receivers and
       output timing
   * - ``clk_spi``
     - up to 12.5 MHz
     - 80 ns
     - SPI slave and register file; low when idle
   * - ``clk_vid_out`` (output)
     - 50 MHz
     - 20 ns
     - ``clk_vid_in`` forwarded through the output cells

The three input clocks are asynchronous to one another, and the board need not
relate their phases. ``clk_core`` and ``clk_vid_in`` must run at their rated
104 MHz and 50 MHz. The source timing rules, the throughput and the status read
timing are derived for these rates and are not given for others. A slower
clock is not safer, because the output delay window assumes about 32 video
cycles of core work at 104 MHz, and with a slow enough ``clk_vid_in`` a status
read returns the snapshot of the transfer before it. ``clk_spi`` may run at any
rate up to 12.5 MHz.

The timing allows a setup uncertainty of 3% of each period (0.289 ns on
``clk_core``, 0.6 ns on the video clocks, 2.4 ns on ``clk_spi``) and a hold
uncertainty of 50 ps, which the clock sources' jitter must stay within.
``clk_vid_out`` runs whenever ``clk_vid_in`` runs.

Video input timing
------------------

Each source stream and the vector stream is double data rate on
``clk_vid_in``: Y (or the high vector nibble) and valid at the rising edge, C
(or the low nibble) and frame start at the falling edge. At the pins, data must
be valid from 3 ns before to 3 ns after each edge of ``clk_vid_in``.

The streams have no flow control, so the sender must keep the rules of
interface, Source timing rules. They count from S, the video cycle of the
leading frame start, with P = ``OUT_LINE_PERIOD``, D = ``OUT_DELAY``, W the
active width and H the active height.

The output-delay rule bounds both registers, and its window for D is only open
when 3*P >= 2*W + 96. Each stream sends at most one pixel a cycle, so the line
timing rule can only be kept over a whole frame when P >= W, which is the
tighter bound for any width above 96. Both registers are 16 bits wide, so
D <= 65535, which caps P at (65471 - W) / 5. The frame spacing rule adds
D + H*P <= the source frame period. At W = 1280, H = 720 and 50 frames a second
(1,000,000 video cycles a frame), P may therefore be 1280 to 1377.

.. list-table::
   :header-rows: 1

   * - Format
     - W
     - P
     - Legal D
     - Reset D
   * - 720p50
     - 1280
     - 1333
     - 8009 to 9352
     - 8700
   * - 64-pixel test line
     - 64
     - 128
     - 768 to 928
     -

Output and SPI timing
---------------------

The output stream uses the source format on ``vout_data[9:0]`` and
``vout_ctl``. Every output changes within 1.5 ns of the matching edge of
``clk_vid_out``, into 10 pF. Output line y starts exactly D + y*P video cycles
after the rising edge of ``clk_vid_in`` that captured the first pixel of the
leading frame (its valid bit), whatever the vectors or bank conflicts.

The SPI slave uses mode 0, 24 bits a transfer, most significant bit first:
bit 23 is 1 for a write, bits 22 to 16 the address, bits 15 to 0 the data.
``spi_cs_n`` and ``spi_mosi`` must be valid 40% of the ``clk_spi`` period
before its rising edge, and ``spi_miso`` is valid 35% of the period before it.
``spi_cs_n`` stays high for at least two ``clk_spi`` periods between transfers.
A write to address 0x01 with data 0x0001, for example, is the bit string
``1 0000001 0000000000000001``.

Programming sequences
---------------------

``MODE``, ``PHASE``, ``WIDTH``, ``HEIGHT``, ``OUT_DELAY`` and
``OUT_LINE_PERIOD`` are frame-timed. The video domain takes them together at
the leading frame start, by the rules of interface, Frame-timed settings. The
writes of one change therefore land on the same frame when they all end in the
source's vertical blanking, well ahead of the leading frame start. A change
that reaches the chip just after a frame start can wait one frame more.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Change
     - Writes, in order
     - Takes effect
   * - After ``rst_n``, to convert
     - ``WIDTH``, ``HEIGHT``, ``OUT_LINE_PERIOD``, ``OUT_DELAY`` and ``PHASE``
       where they differ from their reset values, then ``CTRL`` = 0x0001
     - at the next leading frame start of the previous- or next-frame stream
   * - Idle to pass-through
     - the settings as above, then ``CTRL`` = 0x0002 (previous frame) or
       0x0003 (next frame)
     - at the next frame start of the chosen stream
   * - Convert to pass-through, or back
     - ``CTRL`` with the new mode
     - at the next leading frame start; the paths that the new mode drops
       stop there, and those it needs open at once
   * - New phase within convert
     - ``PHASE``
     - at the next leading frame start
   * - New format
     - ``CTRL`` = 0x0000, then the new ``WIDTH``, ``HEIGHT``,
       ``OUT_LINE_PERIOD`` and ``OUT_DELAY``, then ``CTRL`` with the mode
     - idle at once if no frame is in progress, else when the frame's output
       has finished; the new mode at the next leading frame start
   * - Any mode to idle
     - ``CTRL`` = 0x0000
     - as in the row above

Each write to ``CTRL`` also writes ``SOFT_RESET_CORE`` and
``SOFT_RESET_VIDEO``, so both must be written as 0 in normal operation.

Status flags
------------

``STATUS`` (0x07) holds sticky flags. A write of any data clears every flag
and both performance counters, and ``rst_n`` or the soft reset of the flag's
own domain clears it too. A flag raised in the same cycle as the clear stays
set.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Flag
     - Meaning
     - Recovery
   * - ``OVERRUN_PREV``, ``OVERRUN_NEXT``
     - a source line broke the line timing rule and was dropped; the output
       lines that needed it carry stale data
     - none needed, later lines go on; correct the source timing or
       ``OUT_LINE_PERIOD``, then clear
   * - ``VEC_LATE``
     - a block row of vectors came outside its window; the whole row used
       zero vectors
     - correct the vector timing against the vector row window, then clear
   * - ``VEC_OVERFLOW``
     - a vector met a full FIFO and was lost
     - cannot happen while the source timing rules hold; check the sender
   * - ``UNDERFLOW``
     - a pixel pair was not ready in time and was sent black (Y = 64,
       C = 512)
     - the next frame start realigns the output; if it recurs, check
       ``OUT_DELAY`` against its legal range
   * - ``FIFO_OVERFLOW``
     - an input FIFO was full when a word had to be pushed
     - cannot happen while the source timing rules hold; check the sender
   * - ``FRAME_SHORT``
     - a frame start came before all H lines of the previous frame
     - check ``HEIGHT`` against the source; the next frame starts normally

When one stream of a converted frame stops early, the other stream's later
lines may be dropped with an overrun flag set although they keep the line
timing. The next frame start realigns both streams.

Test mode
---------

In test mode every register of the design is clocked from ``clk_core`` and
forms part of four scan chains, from ``scan_in[3:0]`` to ``scan_out[3:0]``, with every clock
gate open while ``scan_en`` is high. In operation ``test_mode`` and
``scan_en`` must be held low, ``scan_in[3:0]`` are not read, and
``scan_out[3:0]`` are low.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Tester action
   * - Set-up
     - ``test_mode`` high and ``rst_n`` high for the whole test
   * - Shift
     - ``scan_en`` high, one ``clk_core`` pulse per bit at 20 MHz (50 ns)
   * - Capture
     - ``scan_en`` low, capture pulses on ``clk_core`` at 20 MHz
   * - Unload
     - ``scan_en`` high and shift again, comparing ``scan_out[3:0]``

The tester must change each data input 5 to 10 ns after the rising edge of
``clk_core`` and strobe each output no later than 10 ns before the next rising
edge. An input that changes earlier than 5 ns after the edge can be taken by
the first flop of a chain on that same edge, because the clock tree reaches it
about 3.5 ns late at the slow corner.

The layout carries 166 spare flops and 1,577 other spare cells
(specification, Floorplan, on spare cells). They lie outside the scan chains.
Every spare input is tied and every spare output is open, so the spares' pins
cannot be tested. Their faults are outside the fault list, and a pattern
generator must be told that the ``spare_*`` cells are not observable. A fix
that uses a spare flop stitches it into a chain, and the patterns are then
generated again from that netlist.

Hand-off views
--------------

The views of the chip come from the layout with spare cells: ``make
eco2-handoff`` builds them into ``build/eco2/checks/handoff`` after the
sign-off run, and the spare list is among them. ``make handoff`` builds the
same views of the layout without spares into ``build/handoff``. Each set
has a manifest naming each file, its checksum, the command that made it and
the commit.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``mci_chip.gds``
     - layout with seal ring and metal fill
   * - ``mci_chip.lef``
     - abstract of the die: outline, a pin for each port on its bond pad
       (TopMetal2), obstructions
   * - ``mci_chip_CORNER.lib``
     - timing model of the ports in the functional mode, one for each of the
       corners ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
   * - ``mci_chip.v``
     - final netlist
   * - ``mci_chip.pg.v``
     - final netlist with supply connections
   * - ``mci_chip_CORNER.spef``
     - extracted parasitics for each corner
   * - ``mci_chip_MODE.sdc``
     - constraints of the modes ``func``, ``shift`` and ``capture`` as sign-off
       read them, with capacitance in fF
   * - ``mci_chip_spares.tsv``
     - each spare group with its place and cells, and for
       each clock domain the nearest clock net that can take one more load
       and the nearest reset net, with their distances
   * - ``manifest.tsv``
     - file list, checksums, commands and commit

Every view is read back once by the tool that would use it, and the build
fails on a view that is missing or cannot be read. The timing models carry the
functional mode only, so the test pins have no arcs in them, and the forwarded
clock ``clk_vid_out`` appears as a clock output whose arcs refer to itself.
The video output window against ``clk_vid_out`` is therefore checked on the
netlist, not on the models.
