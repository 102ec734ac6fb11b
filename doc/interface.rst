Interface of the motion-compensated interpolator chip
=====================================================

The chip `mci_chip` takes two source video streams (the previous and the next
frame of a frame-rate converter) and a stream of 8x8 block vectors, all on one
forwarded 50 MHz video clock, and sends one interpolated 720p stream on its own
forwarded clock. Settings and status go over a mode-0 SPI slave. This document
gives everything that can be seen at the pins and registers. The way each output
pixel is computed is in the specification (Pixel computation).

Pins
----

There are 56 signal pads and 20 supply pads. The west edge lists its pads from
north to south.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Side
     - Function and timing
   * - ``clk_core``
     - in
     - N
     - core clock, 104 MHz (9.615 ns); scan clock in test mode
   * - ``rst_n``
     - in
     - N
     - asynchronous reset, active low
   * - ``clk_spi``
     - in
     - N
     - SPI clock, up to 12.5 MHz, low when idle
   * - ``spi_cs_n``
     - in
     - N
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - N
     - SPI data in, sampled on the rising edge of ``clk_spi``
   * - ``spi_miso``
     - out
     - N
     - SPI data out, changes after the falling edge of ``clk_spi``
   * - ``vin_prev[9:0]``, ``vin_prev_ctl``
     - in
     - W
     - previous-frame stream, DDR on ``clk_vid_in``
   * - ``clk_vid_in``
     - in
     - W
     - forwarded video clock, 50 MHz
   * - ``vin_vec[3:0]``, ``vin_vec_ctl``
     - in
     - W
     - block vector stream, DDR on ``clk_vid_in``
   * - ``vin_next[9:0]``, ``vin_next_ctl``
     - in
     - W
     - next-frame stream, DDR on ``clk_vid_in``
   * - ``clk_vid_out``
     - out
     - E
     - forwarded output clock, 50 MHz, the video clock through the output cells
   * - ``vout_data[9:0]``, ``vout_ctl``
     - out
     - E
     - output stream, DDR, edge-aligned to ``clk_vid_out``
   * - ``test_mode``
     - in
     - S
     - test mode, static; low in operation
   * - ``scan_en``
     - in
     - S
     - scan shift enable, static in operation (low)
   * - ``scan_in[3:0]``
     - in
     - S
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - S
     - scan chain outputs, low in operation

The supply pads are five core pairs (``VDD``, ``VSS``) and five I/O pairs
(``IOVDD``, ``IOVSS``): one pair of each on the west, north and south edges and
two on the east edge. Every output uses the 30 mA output pad, and the board load
is 10 pF.

Pin timing at the pads is the specification's: video inputs valid 3 ns before and
after each edge of ``clk_vid_in``; video outputs change within 1.5 ns of each
edge of ``clk_vid_out``; SPI inputs valid from 40% of the ``clk_spi`` period
before the rising edge, and ``spi_miso`` valid 35% of the period before it.

In the scan modes (``test_mode`` high) every pin is timed against ``clk_core``
at 20 MHz. The tester must hold ``rst_n`` high, change each data input 5 to
10 ns after the rising edge of ``clk_core``, and strobe each output no later
than 10 ns before the next rising edge. The video outputs keep their DDR
launch in the scan modes, so they change after both edges of ``clk_core``;
strobe them in the low phase, between 35 ns after a rising edge and 10 ns
before the next, where they hold what the falling edge launched at every
corner. An input that changes earlier than
5 ns after the edge can be taken by the first flop of a chain on that same
edge, because the clock tree reaches it about 3.5 ns late at the slow corner.

Video input streams
-------------------

Each source stream carries one pixel in each video cycle in which its valid is
high. A pixel is a 10-bit luma sample Y and a 10-bit chroma sample C, which is
Cb on even pixels and Cr on odd ones. Only active pixels are sent.

.. list-table::
   :header-rows: 1

   * - Edge of ``clk_vid_in``
     - ``vin_X[9:0]``
     - ``vin_X_ctl``
   * - rising
     - Y
     - valid
   * - falling (same cycle)
     - C
     - frame start

The frame-start bit is high with the first pixel of a frame (line 0, pixel 0)
and low otherwise, and is read only while valid is high. There is no line
marker: a line is W valid pixels, counted from the frame start.

The vector stream carries one byte in each video cycle with valid high: bits 7
to 4 on ``vin_vec[3:0]`` at the rising edge and bits 3 to 0 at the falling edge.
``vin_vec_ctl`` is valid at the rising edge and frame start at the falling edge.
Two bytes make one 16-bit vector, high byte first. The frame-start bit marks the
high byte of the first vector of a frame.

.. list-table::
   :header-rows: 1

   * - Vector bits
     - Field
   * - 15:5
     - horizontal component, two's complement, in half pixels
   * - 4:0
     - vertical component, two's complement, in half lines

The horizontal component is saturated to +/-256 half pixels (+/-128 pixels) and
the vertical one to +/-8 half lines (+/-4 lines) when it arrives. Vectors come in
raster order of 8x8 blocks: W/8 vectors for block row 0, then block row 1, and so
on, H/8 rows a frame.

Source timing rules
-------------------

The streams carry no flow control, so the sender must keep these rules. All
times are video cycles counted from S, the cycle of the leading frame start (see
Frame-timed settings). P is ``OUT_LINE_PERIOD`` and D is ``OUT_DELAY``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Bound
   * - Line timing
     - In each stream that the mode uses, the first pixel of line k comes no
       earlier than k*P after that stream's own frame start, and the last
       pixel of line k no later than S + k*P + W + 32. A stream that trails
       the leading one therefore has that much less room in each line.
   * - Frame alignment
     - In convert mode the two source frame starts lie within 64 cycles of
       each other. The vector frame start comes 0 to 64 cycles after S.
   * - Frame spacing
     - The next leading frame start comes at least D + H*P after S.
   * - Vector row window
     - Every vector of block row r arrives between S + D + (8r-9)*P + W
       (S itself for rows 0 and 1) and S + (8r+5)*P.
   * - Output delay
     - 5*P + W + 64 <= D <= 8*P - W - 32.

Standard 720p50 timing (P = 1333, 750 lines a frame) meets every rule with the
reset values of the registers. A source line that breaks the line timing rule
and arrives before its place in the line window is free is dropped, and
``OVERRUN_PREV`` or ``OVERRUN_NEXT`` is set. A dropped line never overwrites a
line that is still in use, and it counts as written, so later lines go on. The
output lines that would have read it carry stale data from the window; nothing
else is disturbed.

When one stream of a converted frame stops early, the output lines that need
its missing lines are never fetched, so the slots that they hold are not freed.
The other stream's later lines may then be dropped with ``OVERRUN_PREV`` or
``OVERRUN_NEXT`` set, although they keep the line timing. The next frame start
realigns both streams.

A block row is early when its first vector comes before its vector RAM is free,
that is before the core has fetched the last output line of block row r-2. It
is late when its vectors are not all in as its first output line starts. Either
way the whole block row uses zero vectors, ``VEC_LATE`` is set, and the rest of
its vectors are discarded. The vector unit takes every vector as it arrives. A
vector that meets a full vector FIFO is lost and sets ``VEC_OVERFLOW`` (see
Registers).

Output stream
-------------

The output uses the same format as the source streams, on ``vout_data`` and
``vout_ctl``, with every change at an edge of ``clk_vid_out``: Y and valid after
the rising edge, C and frame start after the falling edge.

Output line y (0 to H-1) is sent as W consecutive pixels. Its pixel 0 is driven
after the rising edge of ``clk_vid_out`` that is forwarded from the rising edge
of ``clk_vid_in`` exactly D + y*P video cycles after the rising edge that
captured the first pixel of the leading frame (its valid bit and Y). The
frame-start bit of that pixel is captured at the falling edge that follows, but
the count starts from the rising edge. The forwarded edge leaves about 5 to 7 ns
after its input edge at the slow corner.
Valid is high for exactly those W cycles of each line, and the frame-start bit is
high with pixel 0 of line 0. Outside the lines valid is low and the data pins are
low. The timing never depends on bank conflicts or vectors.

Every Y and C sample sent with valid high lies in 4 to 1019, since codes 0 to 3
and 1020 to 1023 are reserved for timing references on the serial interfaces
that the output feeds (SMPTE ST 296 over ST 292). A sample outside that range
is sent as 4 or 1019, in every mode.

When a pair of pixels is not ready at its time, both pixels are sent as black
(Y = 64, C = 512) with valid high, ``UNDERFLOW`` is set, and the late pair is
discarded when it arrives. Each frame start realigns the output, so one late
pair damages at most the rest of its frame.

In idle, and from a reset until the first frame of a non-idle mode, valid stays
low. ``clk_vid_out`` runs whenever ``clk_vid_in`` runs, and in the test modes
it carries ``clk_core``. While the video domain is held in reset, ``vout_data``
and ``vout_ctl`` are low. When the reset is asserted in mid-line, a pin may
carry a pulse shorter than 1 ns as it goes low.

SPI
---

The SPI slave uses mode 0. A transfer is 24 bits, most significant bit first,
with ``spi_cs_n`` low throughout:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23
     - 1 for a write, 0 for a read
   * - 22:16
     - register address
   * - 15:0
     - write data, or read data on ``spi_miso``

A write takes effect at the 24th rising edge of ``clk_spi``. A read returns the
register's value as it was at the eighth rising edge, on ``spi_miso`` during bits
15 to 0. Status flags and counters are copied into the SPI clock domain by a
request made at the third rising edge of each transfer, so a read returns them
as they stood in their own domain at about that edge. While a soft reset is
held, a read returns the flags and counters of that domain at their reset
values. ``spi_miso`` is low at every other time. A transfer cut short changes
nothing, and bits after the 24th are ignored. ``spi_cs_n`` high clears the shift
logic, so every transfer starts afresh. ``spi_cs_n`` stays high for at least two
``clk_spi`` periods between transfers.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 10 54

   * - Addr
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - 0x4D43
     - chip identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0000
     - [1:0] ``MODE``: 0 idle, 1 convert, 2 pass-through of the previous
       frame, 3 pass-through of the next frame; [4] ``SOFT_RESET_CORE``;
       [5] ``SOFT_RESET_VIDEO``
   * - 0x02
     - ``PHASE``
     - RW
     - 32
     - [6:0] output phase in 1/64 steps from the previous frame (0) to the
       next one (64); values above 64 read and act as 64
   * - 0x03
     - ``WIDTH``
     - RW
     - 160
     - [7:0] W/8, 1 to 160; 0 acts as 1 and values above 160 as 160
   * - 0x04
     - ``HEIGHT``
     - RW
     - 15
     - [3:0] H/48, 1 to 15; 0 acts as 1
   * - 0x05
     - ``OUT_DELAY``
     - RW
     - 8700
     - [15:0] D, in video cycles
   * - 0x06
     - ``OUT_LINE_PERIOD``
     - RW
     - 1333
     - [15:0] P, in video cycles
   * - 0x07
     - ``STATUS``
     - RO, write clears
     - 0
     - sticky flags: [0] ``OVERRUN_PREV``, [1] ``OVERRUN_NEXT``,
       [2] ``VEC_LATE``, [3] ``VEC_OVERFLOW``, [4] ``UNDERFLOW``,
       [5] ``FIFO_OVERFLOW``, [6] ``FRAME_SHORT``
   * - 0x08
     - ``LINE_CYCLES``
     - RO
     - 0
     - [15:0] largest core cycles spent on one output line since the last
       clear (see Performance counters)
   * - 0x09
     - ``FETCH_LATENCY``
     - RO
     - 0
     - [7:0] largest fetch-to-output latency of a conflict-free tile, in core
       cycles, since the last clear
   * - 0x0A
     - ``FRAME_COUNT``
     - RO
     - 0
     - [15:0] leading frame starts taken in a mode other than idle, since
       ``rst_n`` or the last video soft reset, wrapping

Unused addresses and unused bits read as 0, and writes to them are ignored.
``WIDTH`` and ``HEIGHT`` read back as written; the limits act where the values
are used. A write to ``STATUS`` (any data) clears every flag and both
performance counters, in their own domains. A flag raised in the same cycle as
the clear stays set. ``rst_n`` clears everything, and each soft reset clears the
flags and counters of its own domain. The video domain owns ``VEC_OVERFLOW``,
``UNDERFLOW``, ``FIFO_OVERFLOW`` and ``FRAME_COUNT``. The core domain owns the
other flags and the performance counters ``LINE_CYCLES`` and ``FETCH_LATENCY``,
so ``SOFT_RESET_CORE`` clears them.

``FIFO_OVERFLOW`` means that an input FIFO was full when a word had to be
pushed, and ``VEC_OVERFLOW`` that the vector FIFO was. Neither can be raised
while the clocks run at their rated rates (see Pins) and the source timing
rules hold. A core soft reset does not change this, because it holds both sides
of every crossing FIFO in reset and the source data is dropped. A raised flag
points to the sender.

``FRAME_SHORT`` means that a stream started a new frame before all H lines of
its previous frame had arrived (H as set for that previous frame). It is set at
the next frame start of the short stream, and the missing lines are never
waited for. When the frames that follow do not use that stream, or idle comes
between, whether the flag is set is free. A frame cut by a soft reset may set it
or not.

Performance counters
~~~~~~~~~~~~~~~~~~~~

``LINE_CYCLES`` counts, for one output line, the core cycles from the first
fetch request of the line to the cycle in which its last pair enters the output
FIFO, both included, less the cycles in which the tile sequencer was held by a full output FIFO
or by a source line not yet written. ``FETCH_LATENCY`` counts, for one tile whose
requests were all served in their first cycle, the core cycles from that request
cycle to the cycle in which its pair enters the output FIFO, both included.
In pass-through a pair enters the FIFO three cycles earlier, in C6, because it
skips the join, blend and median stages. Both counters still count to C9, the
cycle in which the pair would enter in convert mode, so they read the same in
every mode (10 for a conflict-free tile).

Frame-timed settings
--------------------

``MODE``, ``PHASE``, ``WIDTH``, ``HEIGHT``, ``OUT_DELAY`` and ``OUT_LINE_PERIOD``
are frame-timed. The video domain takes the register values at the leading frame
start, which is the first source frame start, among the streams that the newly
written mode uses, that comes after the write has reached the video domain and
is not the partner of an earlier leading frame start (below). When the new mode
is idle, the streams of the mode in force count. A write that ends at least 16
video cycles before such a frame start takes effect at it, and one that ends
later may take effect there or at the next one. The output timing counter
starts at the leading frame start, and the core receives the same values with
the frame's first data, so both domains always switch on the same frame.

In every mode but idle, a frame start of another stream up to 64 cycles after
the leading one belongs to the same frame as its partner. It is never a leading
frame start and takes no pending settings, and a write that reaches the video
domain between the two is taken at the next frame. In convert mode both streams
therefore start a frame with the same settings. For example, with pass-through
of the next frame in force, the next stream starts a frame at cycle S and the
previous stream at S + 24, and a write of ``CTRL`` = 0x0002 ends at S + 5.
The frame of S is sent whole in pass-through of the next frame, and
pass-through of the previous frame starts at the previous stream's next frame
start. The same holds with the two pass-through modes exchanged.

A frame start does not take pending settings while a frame start of another
stream that the pending mode uses came within the last 64 cycles. That frame
then runs in the mode in force, and the next frame takes the new settings. This
also holds when no frame is in progress. For example, with idle in force, a
convert mode that reaches the video domain a few cycles after a next-frame
start is not taken by the previous-frame start that follows, and the first
converted frame starts at the next pair of frame starts.

When idle is written while no frame is in progress, or once the output of the
frame in progress has finished, idle takes effect at once, without waiting for a
frame start.

A newly written mode opens the clocks of the paths that it needs as soon as it
reaches each domain, so the first frame after the change is received whole. The
paths that the old mode needed and the new one doesn't stop at the leading frame
start.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Mode
     - Behaviour
   * - idle
     - No source data is stored, no RAM is enabled on any cycle, and the
       output valid stays low. The frame, vector and mix paths are stopped.
   * - convert
     - Both source streams and the vector stream are stored; each output pixel
       is the median of five candidates (specification, Pixel computation).
   * - pass-through previous
     - Only the previous-frame stream is stored; each output pixel is the
       static pixel of that frame. The next-frame path, the vector path and
       the blend and median units are stopped, and the six RAMs of the next
       frame are never enabled. The vector stream is ignored.
   * - pass-through next
     - The same with the two frames exchanged.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Reset
     - Effect
     - Minimum length
   * - ``rst_n`` low
     - Every domain and every register returns to its reset value. The core
       and video domains are released on their own clocks, the SPI domain on
       the first rising edges of ``clk_spi`` of the next transfer, before any
       register can be written.
     - 8 cycles of ``clk_vid_in`` and of ``clk_core``, with both running
   * - ``SOFT_RESET_CORE`` set
     - The core domain and both sides of every crossing FIFO are held in reset.
       The video domain keeps its settings and timing, drops source data, and
       sends black pairs with ``UNDERFLOW`` at output time. After release the
       core reloads the settings from the register file and starts at the next
       frame start.
     - one SPI write to set it and one to clear it
   * - ``SOFT_RESET_VIDEO`` set
     - The video domain and both sides of every crossing FIFO are held in
       reset, and output valid is low. After release the video domain reloads
       every setting from the register file, whatever was written before, and
       takes the next frame start. A release between the two frame starts of a
       convert frame may send that frame black (with ``UNDERFLOW``) or not at
       all, and the next frame is exact.
     - one SPI write to set it and one to clear it

Source data that arrives during a video or crossing-FIFO reset is dropped, and
an SPI transfer during ``rst_n`` changes nothing. The SPI port keeps working
while a soft reset is held (see SPI for status reads). The soft-reset bits are
themselves cleared only by ``rst_n`` or an SPI write.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two fetch requests for the same word of one line RAM in a cycle
     - One read serves both.
   * - Two fetch requests for different words of one line RAM
     - The lower-numbered request (row A word 0, row A word 1, row B word 0,
       row B word 1, static word 0, static word 1) is read first; each extra
       word costs one cycle. Output data and timing do not change.
   * - Line writer and fetch on one line RAM
     - The fetch wins, unless the writer's input FIFO holds half its depth or
       more, in which case the write wins and the fetch waits one cycle.
   * - Vector write and tile sequencer read on one vector RAM
     - Never meet: an early row is not written, and the rest of a late row is
       discarded.
   * - SPI write and a frame start in the same video cycle
     - The order is free: the write takes effect at this frame or the next.
   * - Two SPI writes to one frame-timed register within one frame
     - The last one that ends at least 16 video cycles before the leading
       frame start counts at it. One that ends later may take effect there
       or at the next frame start.
   * - Soft reset set and a frame start together
     - The reset wins; the frame start is dropped.
