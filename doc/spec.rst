Motion-compensated interpolator chip: specification
===================================================

The chip is the motion-compensated temporal interpolator of a broadcast
frame-rate converter. It builds each 720p50 output pixel from the previous and
next source frames and a field of 8x8 block vectors, as the median of five
candidates: the forward- and backward-compensated pixels, their phase-weighted
blend, and the static pixel of each frame. It is built in IHP SG13G2 at 104 MHz,
flat, as the level ``mci_chip``. Pins, registers and protocols are in the
interface document; this one gives the computation, the architecture and the
budgets.

Pixel computation
-----------------

Notation
~~~~~~~~

All arithmetic is on integers. ``a >> n`` is an arithmetic shift (floor
division by 2^n) and ``clamp(v, lo, hi)`` limits v to [lo, hi]. A pixel has
components Y and C. ``Y(L, q)`` and ``C(L, q)`` are the samples of pixel q on
source line L of a frame. The output phase is ``f`` (``PHASE``, 0 to 64). The
active size is W x H.

An output tile is one pair of pixels, x and x+1, with x even, on output line y.
Tiles run from x = 0 to W-2 along each line, and lines from 0 to H-1.

Displacements
~~~~~~~~~~~~~

The vector of block (x >> 3, y >> 3), after saturation, is (vx, vy) in half
pixels and half lines. It is the motion from the previous frame to the next
one. Each component v is split by the phase:

    fwd = (v * f + 32) >> 6

    d_prev = -fwd

    d_next = v - fwd

``d_prev`` is the displacement into the previous frame and ``d_next`` the one
into the next frame, both in half pixels (or half lines). With f = 0 the output
is the previous frame's own position, and with f = 64 the next frame's. A block
row that is late, or lost to a full vector FIFO, has v = 0 for every block.

Compensated pixel pair
~~~~~~~~~~~~~~~~~~~~~~

For one frame, with displacement (dx, dy) in half units:

    ix = dx >> 1,  hx = dx & 1,  iy = dy >> 1,  hy = dy & 1

    e = (x + ix) & ~1  (the even pixel at or left of x + ix)

    o = x + ix - e  (0 or 1)

    w = 2*o + hx  (0 to 3)

The two rows are lines LA = clamp(y + iy, 0, H-1) and LB = clamp(y + iy + 1, 0,
H-1). On each row L, with the edge rules below:

    Y_i(L) = hx ? (Yq(L, e+o+i) + Yq(L, e+o+i+1) + 1) >> 1 : Yq(L, e+o+i),  for i = 0, 1

    Cb(L) = (Cq(L, e) * (4-w) + Cq(L, e+2) * w + 2) >> 2

    Cr(L) = (Cq(L, e+1) * (4-w) + Cq(L, e+3) * w + 2) >> 2

Each of the four values is then joined across the rows:

    v = hy ? (v(LA) + v(LB) + 1) >> 1 : v(LA)

The compensated pair is pixel x = (Y_0, Cb) and pixel x+1 = (Y_1, Cr). Chroma
is interpolated only between samples of its own kind, so a whole-pixel shift
never mixes Cb with Cr.

Edges
~~~~~

Luma outside the line takes the nearest edge pixel. Chroma outside the line
takes the nearest pixel of the same kind, so Cb stays Cb and Cr stays Cr:

    Yq(L, q) = Y(L, clamp(q, 0, W-1))

    Cq(L, q) = C(L, q & 1)  if q < 0

    Cq(L, q) = C(L, W-2 + (q & 1))  if q > W-1

    Cq(L, q) = C(L, q)  otherwise

Every position that a tile can read then lies within four pixels starting at
b = clamp(e, 0, W-4), which is two memory words.

Static pixels, blend and median
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The static pair of a frame is pixels x and x+1 of line y of that frame.

With P the previous frame's compensated pixel and N the next one's, each
component of the blend is

    B = (P * (64 - f) + N * f + 32) >> 6

In convert mode each component of each output pixel is the median of five: P,
N, B, the previous frame's static pixel and the next frame's static pixel. Y and
C are taken separately. In pass-through the output is the chosen frame's static
pixel.

Output limit
~~~~~~~~~~~~

Every Y and C sample that the chip sends with valid high lies in 4 to 1019.
Each of the four samples of an output pair (Y0, Cb, Y1, Cr) is limited as

    out = clamp(v, 4, 1019)

in convert mode and in both pass-through modes, whatever the sample's origin:
a median, a static pixel, or stale data in the window where a source line was
dropped. The
serial interfaces that the output feeds (SMPTE ST 296 over ST 292) reserve
codes 0 to 3 and 1020 to 1023 for timing references. Blanking (valid low and
data low) and black pairs (Y = 64, C = 512) are not changed, and neither are
valid, frame start, line timing, latency or the registers.

In convert mode a median of five is reserved only when three of its
candidates are, so a reserved code reaches the median
mainly in flat areas, such as a field of code 0 from a source that does not
keep to the range, while in pass-through every reserved source sample would
reach the pins.

Line window and memories
------------------------

A line writer packs three pixels into the low 60 bits of a 64-bit word: pixel
3k+j at bits 20j+19 to 20j, as Y in the upper ten bits and C in the lower ten.
Bits 63 to 60 are zero. A line of W pixels takes ceil(W/3) words (427 at 1280),
at word addresses 0 upwards, and a last word that is not full has zero lanes.

Source line L of a frame is stored in line RAM ``L mod 6`` of that frame, in
half ``(L div 6) mod 2``, which is address bit 9. Six RAMs of two lines hold a
12-line window, and vertically adjacent lines always sit in different RAMs.
Since H is a multiple of 48, the slots run on unbroken from one frame to the
next.

Output line y reads source lines y-4 to y+5, clamped to the frame. It starts
once source line min(y+5, H-1) is written in every frame that the mode uses,
and block row y >> 3 of vectors is complete (or declared late). While it is
processed the writers fill lines y+6 and y+7, which reuse the slots of lines
y-6 and y-5.

The vector RAM of parity r & 1 holds block row r, one 32-bit word a block:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - ``d_prev`` horizontal, half pixels
   * - 14:10
     - ``d_prev`` vertical, half lines
   * - 24:15
     - ``d_next`` horizontal
   * - 29:25
     - ``d_next`` vertical
   * - 31:30
     - zero

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 10 20

   * - Unit
     - Modules
     - Clock
     - Gate group
   * - Pad ring and core
     - ``mci_chip``, ``mci_core``, pad wrappers
     -
     -
   * - DDR capture and output
     - ``ddr_in``, ``ddr_out``, ``clock_forward``
     - vid
     - stream, output
   * - Stream receivers (parse, pack)
     - ``stream_rx`` x2, ``vector_rx``
     - vid
     - prev, next, vector
   * - Crossing FIFOs (Gray pointers)
     - ``async_fifo``
     - both
     -
   * - Line writers
     - ``line_writer`` x2
     - core
     - prev, next
   * - Line RAM wrapper
     - ``line_ram`` x12
     - core
     - prev, next
   * - Vector unit and its RAMs
     - ``vector_unit``, ``vector_ram`` x2
     - core
     - vector
   * - Tile sequencer
     - ``tile_sequencer``
     - core
     - mix
   * - Fetch engine, bank arbiter, crossbar
     - ``fetch_engine``, ``bank_arbiter``, ``fetch_crossbar``, one each a frame
     - core
     - prev, next
   * - Extraction and half-pel interpolation
     - ``pixel_extract``, ``halfpel_interp``
     - core
     - prev, next
   * - Blend and median of five
     - ``phase_blend``, ``median5``
     - core
     - mix
   * - Output timing
     - ``output_timing``
     - vid
     - output
   * - SPI slave and register file
     - ``spi_slave``, ``reg_file``
     - spi
     -
   * - Clock and reset control
     - ``clock_control``, ``clock_gate``, ``clock_mux``, ``sync_2ff``,
       ``reset_sync``
     - all
     -

The chip is built with ``TILE_PAIRS`` = 1, so a tile is one output pair. This
keeps the cell count near the planned 32,000, and a second set of
interpolators, blend and median lanes would add to it. The RTL takes
``TILE_PAIRS`` as a parameter, but its fetch and pipeline are written for one
pair a tile; a value of 2 elaborates and is not supported. Each tile passes
these stages, one core cycle each:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - C0
     - request register; bank arbiter grant and RAM address and enables, in
       the same cycle
   * - C1
     - RAM read, captured in the read-data register beside the RAM
   * - C2
     - crossbar to the row slots and the word cache
   * - C3
     - pixel extraction with the edge rules
   * - C4
     - half-pel bilinear interpolation
   * - C5
     - frame join
   * - C6, C7
     - phase blend
   * - C8, C9
     - median of five, output limit, output register and push into the output FIFO

A conflict-free tile therefore takes 10 cycles from its request to the output
FIFO, which is the specification's limit.

In pass-through the join, blend and median have nothing to do, and the tile
skips them: the output writer registers the passed frame's static pair at the
end of C5 and pushes it in C6. The output limit acts on the word that the
output writer registers, so in pass-through it acts on the static pair at the
end of C5, and in convert mode on the median at the end of C8. The output side
times every pair from the video domain, so a pair that is in the FIFO three
cycles early moves no pixel at the pins. The latency probe's mark still comes
in C9, through a three-stage delay of the probe bit, so ``FETCH_LATENCY`` and
``LINE_CYCLES`` read the same in every mode. The sequencer's credit counts the
pair out of flight at its real push, so a push moves the pair from the count
in flight to the FIFO and leaves their sum unchanged in either mode. A mode
only changes when a settings word is taken at a frame boundary, where the
pipeline is empty. Should a pair still be in C6 to C8 when convert mode ends,
it is drained and pushed ahead of the pass-through pairs. Ahead of C0 the tile
sequencer reads the vector RAM and computes the row addresses; that work is
not counted.

Both frames share the issue stage C0. A tile whose requests need more than one
read from some RAM stays in C0 for one extra cycle for each extra word, and
holds both frames. Nothing after C0 ever stalls: the sequencer issues a tile only
when the output FIFO has room for every pair already in flight. The plan's
per-frame stalls and the skid FIFO at C5 are therefore not needed (design
review, D4).

Fetch and conflicts
-------------------

In convert mode the fetch engine reads, for each tile and frame, compensated
row A (line LA) always, row B (line LB) only when hy = 1, and the static row
(line y). In pass-through it reads the static row of the passed frame alone.
Each row keeps a cache of two words, one slot for even and one for odd word
addresses, tagged with the RAM, the half and the word address, and cleared at
each output line. A compensated row needs words b/3 and b/3+1 (b from the
Edges section), the static row words x/3 and (x+1)/3. Inside a block a row
usually needs at most one new word a tile.

Two requests for the same word of one RAM are served by one read. A second word
from the same RAM waits one cycle. The static row shares a RAM with a compensated
row only when that row is line y itself, and at the frame's top and bottom edges
clamping can put both compensated rows on one line (design review, D1). The line
writer's write waits for a cycle with no read on its RAM, except when its input
FIFO holds half its depth, when it goes first. The interface document lists the
order.

Throughput budget
~~~~~~~~~~~~~~~~~

720p50 needs one pair every 4.3 core cycles: a 1333-cycle video line lasts 2772
core cycles for 640 pairs. The specification asks for one every three cycles
over any line (1920 cycles a line at W = 1280). The rate leaves out the fixed
9-cycle tail from C0 of the last tile to its push in C9, which ``LINE_CYCLES``
includes, so a line of W pixels must count at most 1.5*W + 9 cycles (1929 at
W = 1280).

A tile costs one cycle plus one for each extra word on its busiest RAM in either
frame. Inside a block each row moves two pixels a tile and needs a new word in
two tiles of three. The static row shares a RAM with a compensated row for
vertical shifts of -1, 0 and +1 half lines, since one of the rows is then on
line y. At a block boundary with a large horizontal jump a compensated row
needs two new words from one RAM. The line writer takes one cycle in about six
on one RAM. Near the top and bottom lines, where clamping puts a compensated row
on line y, a tile may cost less than this rule gives. The measured figure is in
the README.

Source line window and output delay
-----------------------------------

With P = ``OUT_LINE_PERIOD``, D = ``OUT_DELAY``, W the width and a 32-cycle
tolerance on each source line, source line y+5 is complete at (y+5)*P + W + 32
after its frame start. The core then needs the FIFO crossing, the writer and
the pipeline (about 32 video cycles) before the first pair of output line y is
due at D + y*P. This gives the lower bound D >= 5*P + W + 64.

Source line y+8 reuses the slot of line y-4, which output line y reads last. The
core finishes fetching line y no later than its last pixel is due, at D + y*P +
W, and line y+8 may start at (y+8)*P. With 32 cycles of margin this gives the
upper bound D <= 8*P - W - 32.

At 720p50 (P = 1333, W = 1280) D lies between 8009 and 9352; the reset value
8700 is near the middle. A 64-pixel test line with P = 128 gives 768 to 928.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``clk_core``
     - 9.615 ns
     - core datapath, RAMs
   * - ``vid_clk``
     - ``clk_vid_in``
     - 20 ns
     - DDR capture, stream receivers, output timing, DDR output
   * - ``vid_out_clk``
     - ``clk_vid_out``, generated on the output port
     - 20 ns
     - reference of the video outputs
   * - ``spi_clk``
     - ``clk_spi``
     - 80 ns
     - SPI slave and register file
   * - ``scan_clk``
     - ``clk_core``, shift and capture modes
     - 50 ns
     - every register in test mode

The three functional clocks are asynchronous to one another. Every crossing is
a Gray-pointer FIFO, a two-flop synchronizer in ``sync_2ff``, or data held
stable and qualified by a synchronized toggle. Each is bounded by
``set_max_delay`` of one core period. In test mode ``clock_mux`` gives every
domain ``clk_core``.

Power and clock gating
----------------------

Each clock has an ungated root branch for crossing logic and control, and root
clock gates beside the tree root: in the core for the previous-frame path, the
next-frame path, the vector path and the mix path (tile sequencer, join, blend,
median, output write); in the video domain for each stream and the output.
Local gates under them follow valid and write enables. Every gate is
``sg13g2_slgcp_1`` behind ``clock_gate``, with its test enable on ``scan_en``.

The core's root gates are placed and fixed beside the core clock pad before
the tree is built, so that the ungated core branch reaches only its own
registers and the test muxes of the video and SPI clocks.

The core side of each crossing FIFO runs on the root-gated clock of the path
that pops or pushes it, so that idle stops its pointers and synchronizers too.
A synchronizer that restarts with a stale pointer only delays data. On the
video side, frame-start detection and the push into the input FIFOs stay on
the ungated branch.

The output FIFO's storage has a clock gate for each word, opened by a push into
that word, so a push clocks 42 flip-flops. The input FIFOs write their storage
through one gate. In each frame path a branch gate under the root, open in
convert mode only, clocks the compensated rows' fetch fields, crossbar rows,
cache entries, extraction and interpolation.

The output FIFO's data inputs are isolated by quarter. Words are written in
order, so a quarter takes eight pushes in a row, and its data inputs see the
write data only while the write pointer is in it. The tile sequencer's tile
counters and its count of fetched lines take the clock through local gates,
opened by a frame start, a line start or an issue.

Idle closes every root gate but the ungated branches, and no RAM is enabled.
Pass-through keeps one frame path and the mix path open. Join and blend sit on
a branch of the mix root, which convert mode opens and which stays open until
their pipeline has drained, so in pass-through they take no clock at all. The
frame path's compensated branch is closed as well. The power document gives
the figures by workload, and the power budget the reasons for this split.

Each domain's reset also opens its root gates, so that the registers behind
them that have no reset of their own are clocked while the domain is in reset.
The reset term comes from a two-flop synchronizer of the domain's reset source
whose own reset is tied off, so an enable changes only at an edge of its own
clock, on assertion as on release. The gates open on the third edge after the
source falls, which leaves the gated registers at least five edges within the
minimum reset, and on release the enables take their functional values on the
same edge as the domain's reset synchronizer lets go, or one edge apart.

The register file's gates and the video settings gate are opened by their
domain's synchronized reset directly. Every register behind them is reset by
that same signal, so a pulse shortened at assertion only reaches registers
that are already held in reset. The test-mode bypass of each reset
synchronizer and the select of the SPI clear are kit mux cells, because a mux
built from gates carries a consensus term through which ``rst_n`` would reach
every synchronized reset in functional mode too.

A root gate is open while its domain is in reset. It closes within 32 video
cycles after a reset ends in idle, and within 32 video cycles after the leading
frame start at which a mode that does not need its path takes effect (or after
idle takes effect at once). A line RAM's read-data register is clocked only in
the cycle after a read of that RAM. The testbench checks these rules, the RAM
enables of each mode and the test enable of every gate in its power-mode runs.

Floorplan
---------

The die is 3.60 mm square. Each edge has 140 um for the seal ring and bond pads
and 180 um of pad cells, and 35 pad sites of 80 um fit on a side. The west edge
carries 32 pads and is close to pad-limited.

The twelve 1024x64 RAMs (784.48 x 336.46 um) take 3.17 mm2 and the two 256x32
RAMs (416.64 x 118.78 um) 0.10 mm2, 3.27 mm2 in all. The outline, fixed at RTL
freeze, is derived from the standard-cell area of the layout before the
freeze, 847,340 um2 with scan, clock trees and repair buffers. At 53%
utilization RAMs and cells ask for 7.76 mm2 of core. The short side is three
RAMs, the west strip and two 88 um gaps (2,698.92 um on the row grid), and the
area sets the long side at 2,875.68 um (714 rows, aspect ratio 1.07). The long
side runs along x, so the gaps between RAM columns are 175.68 um, twice the 88
um that an upright core would leave. With the pad ring and 40 um between the
core and the pad cells on each side, the die is 3.60 mm.

Each frame's six RAMs form a bank of two rows of three, flush with the north or
south core edge, facing each other across a channel of 220 um. The west strip of
170 um holds the stream receivers, input FIFOs and line writers beside their
pads. Four RAM rows and two channels take 1.79 mm of the height, and the spine
between the banks (0.91 mm) holds the vector unit and its RAMs, the fetch
engines, the tile sequencer, blend and median. The output FIFO, output timing
and DDR output sit at the east end of the spine, beside their pads. Every RAM
and its 20 um halo lie under a hard placement blockage, and no row reaches into
it.

Every word between a frame's channel and the spine passes the gaps between its
inner RAMs. The nets that would cross the inner row were counted on the
synthesized netlist for each split of a frame's units between channel and
spine:

.. list-table::
   :header-rows: 1

   * - In the channel (per frame)
     - Nets crossing to the rest
   * - RAM read registers only
     - 468
   * - with the crossbar
     - 477
   * - with the crossbar and extractors
     - 322
   * - with the crossbar, extractors and interpolators
     - 262 (about 215 of them to the spine)
   * - with the fetch engine as well
     - 357

The best split holds the crossbar, extractors and interpolators in the
channel. Placement regions do not serve to hold them there, because the global
placer reserves a region's area for its members. With regions the units were
packed into the west half of each channel, and global routing failed with more
than 60,000 tracks of overflow in every variant tried (channels of 220 and 340
um, with and without the RAM rows and their gaps as keep-outs). The channel
logic is therefore left free, and the placer keeps each frame's read registers
and about half its crossbar in the channel and the rest in the spine (run
record Floorplan: read words across the inner RAM rows).

Three keep-outs then serve the wires. Each gap of an inner RAM row lies under
a placement blockage that leaves cells at most 20% of it, because every word
between a frame's channel and the spine passes there. The west end of each
RAM row edge, over the strip's last 40 um and the halo and 25 um either side
of the edge, is a hard blockage, because the wires from the strip to the
channels and the spine turn around those corners. Logic that synthesis moved
out of the strip's units (the input FIFOs' read multiplexers, for example)
joins their region by its connections, so that it stays in the strip and off
the channels' mouths. With the power grid's straps kept out of the lane
beside the strip (below), global routing without timing, routed again as a
whole after its repairs, ends 6 tracks over the adjusted capacity by the
flow's judge of the global route, one on each of 6 gcell edges at the RAM row
ends beside the strip and the channel mouths, with no gcell edge short of
tracks, against the target of none (run records Global-route overflow on the
turned core and Release 3.1).

The grid is TopMetal1 and TopMetal2 stripes over the core, Metal1 rails under
the cells, and Metal5 stripes over each RAM that cross its Metal4 supply pins
and tie up to TopMetal1. Signals route on Metal2 to Metal5. A TopMetal1 strap
brings a via stack down to every rail, which takes most tracks of its gcell,
so the straps start from an offset that keeps them out of the 20 um lane
between the west strip and the first RAM column.

Spare cells
~~~~~~~~~~~

The layout carries groups of spare cells, so that a late fix
can be made by rewiring them in metal alone. Each group holds one fixed set,
chosen for the small changes that such a fix usually needs:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Typical use
   * - ``sg13g2_inv_1``
     - 2
     - an inverted control bit, or a changed reset value (one inverter on D
       and one on Q)
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - one more term in an enable or a decode
   * - ``sg13g2_nand3_1``
     - 1
     - a three-term condition
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - an and-or or or-and term in one gate
   * - ``sg13g2_mux2_1``
     - 1
     - a changed select or a bypass
   * - ``sg13g2_xor2_1``
     - 1
     - a changed comparison or polarity
   * - ``sg13g2_buf_2``
     - 1
     - a longer wire or a larger load
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold on a new path, since RAM inputs need up to about 1 ns at slow
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a new state bit in any clock domain, of the kind that the chains use
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 5 and 1
     - the group's own ties

A group takes 295.7 um2. Every register of the chip, in every clock domain,
must lie within 200 um (Manhattan, from the register's centre to the centre
of the nearest spare flop) of a group, and a group's cells lie within a box of
30 um. A register that the rules below leave out of reach is listed with its
distance, and none may be more than 300 um away. The enable pins of every RAM
(``A_MEN``, ``A_REN``, ``A_WEN``) are reached in the same way, so that a new
enable term finds a spare gate and a delay cell near its RAM. The spares are
budgeted by area: at most 3% of the standard-cell area, which is 852,873 um2
on the layout without spares, so 25,586 um2 or 86 groups.

Every input of a spare is tied to one of the group's tie cells, and every
output is left open. The flops are held in reset, with clock, data, scan data
and scan enable low, so their outputs are defined from power-up and they draw
no clock power. Each tie net has at most eight loads, the library's fanout
limit. The NAND gates' seven inputs go to the tie-high net, which can take
one more load, and all other inputs to five tie-low nets (each flop has one
of its own, and the other gates share three). No spare is on a scan chain or
a clock tree. Every spare cell is named ``spare_gNN_ROLE``
(``spare_g07_flop0``, ``spare_g07_aoi21``) and every tie net ``spare_gNN_lo0``
to ``lo4`` or ``spare_gNN_hi0``, so that an ECO script finds them by name.

The plan is derived from the placed registers of the layout without spares.
Group centres are tried on a 10 um grid. A group's box keeps clear of every
placement blockage (the inner column gaps and the channel mouths' keep-outs
included) and of the macros, of the port registers by 10 um and of their
clock, data and launch wires by 5 um, because those registers hold the
thinnest margins. A spare cell takes filler sites first, and a decap only
where no run of filler sites in the box is long enough. It also keeps off
clock wires on Metal1 and Metal2, which the router cannot move to reach its
pins. A greedy cover then places the group that brings the most registers and
RAM pins within reach, judged from its placed flops, until all are covered.

The plan gives 83 groups, 1,743 cells and 24,547 um2 (2.88% of the
standard-cell area). Four registers lie beyond 200 um of a spare
flop, at most 208.1 um, and are listed (the read-data registers of bit 5 of
both vector RAMs and the two capture flops of ``vin_next[3]``, which the
groups keep 10 um clear of as port registers). Every RAM enable pin lies
within 177.3 um. The groups displace 518 filler cells and 2,183 decaps, since
the layout's fill is mostly decaps.

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Registers
   * - West strip
     - 14
     - 2,264
   * - Channels
     - 28
     - 814
   * - Column gaps
     - 0
     - 63
   * - Spine
     - 32
     - 3,253
   * - East output region
     - 9
     - 1,536

No group is placed in a column gap, since the plan keeps out of every
blockage, so the gaps' 63 registers are reached from the channels and the
spine. The picture shows the groups (yellow) on the layout.

.. image:: spare_groups.png
   :width: 600

The hand-off views carry the spare list. For each group and each clock
domain with registers within 200 um, it gives the nearest clock leaf with
fewer than eight loads and the clock gates above it, the nearest leaf under
the domain's root gate alone, and the nearest reset net with the register at
the root of its tree, all within 300 um. A new flop can use a leaf behind a
unit's own gate only where its function fits that gate's enable. The core
reset tree reaches few registers (most of the datapath has no reset), so
many groups can take a new core flop only without reset (``RESET_B`` tied
high), and in the east output region every free core leaf lies behind a word
gate of the output FIFO. A flop that needs a free-running core clock there,
or a core reset far from its tree, needs a new leaf or a long reset wire,
which is more than a metal-only change. The list says for each group and
domain whether a new flop can be added with a reset, only without one, or not
at all (``new_flop``).

A spare that a later fix uses stops being a spare. The fix renames it (its
``spare_`` prefix dropped), ties its unused inputs as the logic needs, and
stitches a new flop into the scan chain of its neighbours, with ``SCE`` on
the local scan-enable branch, so that scan patterns are generated again. The
checks of spares then leave it out.

Timing budgets
--------------

The RAM read binds. The 1024x64 RAM gives read data 7.3 to 7.5 ns after its
clock at the slow corner, about 7.8 ns with the 5% derate. The period less the
0.289 ns setup uncertainty leaves 9.33 ns, so about 1.3 ns remain for the wire
and the capture register, which therefore sits beside the RAM's pins. Clocking
the RAMs 0.3 to 0.8 ns ahead of their read-data registers adds that much. The
address path (request register, arbiter, RAM address) has about 8 ns, because
the enables' setup is positive (up to about 1 ns).

The RAMs' input hold binds at the slow corner: 0.85 ns on the address and
1.05 ns on write data. The early RAM clock adds to it, so each bank's write-data
bus is budgeted about 0.5 ns of hold buffering, and hold is repaired at the slow
corner as well as the fast one. Every repair pads only the ends under its
margin, because padding ends that already meet it put delay cells on the DDR
input pads' nets, which switch with the streams' data in every mode, idle
included.

An input pad's core-side output drives the wire to its first cell alone, and
over a RAM row that wire is some 350 um long. Each input pad whose net leads
to a set or reset pin in any mode (``rst_n``, ``spi_cs_n`` and ``test_mode``)
therefore drives one ``sg13g2_buf_16`` on the free site nearest the pad, whose
large input holds the wire against crosstalk from its neighbours. The net and
the buffer are held, so that no later repair adds to the net.

The DDR inputs are captured next to their pads on both edges. The input pad
passes a falling edge about 0.6 ns later than a rising one, so the falling-edge
capture flops are the latest of the video domain's port registers, which must
lie within 0.6 ns of their own mean latency (the 54 capture flops and the 22
output launch registers, each falling-edge one counted from its edge). The stream gates therefore
take their clock about 0.2 ns earlier in the tree than balancing would put it. The DDR outputs
are launched beside the east pads, as the next subsection describes.

Video output window
~~~~~~~~~~~~~~~~~~~

Each output bit has a rising-edge and a falling-edge launch register on the
free video clock, and the pin is their XOR. At the rising edge the rising
register takes the rise data XOR the falling register, and at the falling
edge the falling register takes the fall data XOR the rising register, so
only one XOR input moves at each edge and the pin carries no glitch. The fall
data is held from the rising edge that starts its cycle, so Y_k is on the pin
while the clock is high and C_k in the low phase that follows. Each falling
register has its own clock inverter. Each launch register drives a delay
cell, which sets its edge's offset, and one buffer that carries its other
loads (the XOR ahead of the other register and the next scan input); the
clock tree step adds that buffer and holds the net from the register to its
delay cell, so that no repair puts cells on the way to the pin and the
register's load does not depend on the order of the scan chain. The
forwarded clock leaves the same clock branch through two delay cells and a
trim buffer, then the XOR (other input low) and drive cell that every data
bit uses.

.. list-table::
   :header-rows: 1

   * - Path
     - Cells after the branch leaf
   * - Rise data
     - launch register, ``sg13g2_dlygate4sd3_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_4``, pad
   * - Fall data
     - clock inverter, launch register, ``sg13g2_dlygate4sd2_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_4``, pad
   * - Forwarded clock
     - ``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_buf_2``, ``sg13g2_xor2_1``, ``sg13g2_buf_4``, pad

The pins must see data minus clock within [-1.45, +0.9] ns at each edge:
the 1.5 ns window less 0.6 ns of setup uncertainty on the late side and
0.05 ns of hold uncertainty on the early side. Every cell of the three paths
above is unshared, about 5 ns at the slow corner, and the 5% derates on both
sides take about 0.5 ns from each check. The tree above the stage's own
branch buffer is shared and earns common-path credit (0.14 to 0.30 ns).

The output pad is slower on a rising edge than on a falling one. With the
drive cell ahead of it the pad gives, into 10 pF and before derates:

.. list-table::
   :header-rows: 1

   * - Corner
     - Rise (ns)
     - Fall (ns)
     - Difference (ns)
   * - Slow
     - 4.11
     - 3.91
     - 0.20
   * - Typical
     - 2.53
     - 2.18
     - 0.35
   * - Fast
     - 1.81
     - 1.45
     - 0.36

At the clock's rising edge a rising data bit matches the clock and a falling
one comes early by that difference. At the falling edge a rising bit comes
late by the same amount. The offsets therefore differ by edge: the rising
register's clock-to-output plus its delay cell (about 1.0 ns at slow) and the
falling register's inverter, clock-to-output and delay cell (about 0.7 ns)
are set against the forwarded clock's delay cells, which puts each edge's
data about the middle of its window at the slow corner. The falling register
sees its edge about 0.7 ns after the rising one at the slow corner, because
the input pad passes a falling edge slower. The forwarded clock's falling edge
carries the same lag, so it cancels at the pins; it matters only for the
spread of the vid_clk port registers, which the clock tree step keeps within
the port-skew limit: it feeds the launch registers' branch from the tree net
that leaves the 76 port registers the least spread about their mean.

The output margins by corner, for the worst bit and edge, are in the README
(Targets and results).

The pad wires set the worst output setup. Left to the placer, a bit's cells
may stand up to 900 um from its pad (finding O9), so after global placement
every bit's cells are placed on the row at its own pad's height. Each launch
register's side buffer, which drives the other register's XOR and the scan
chain, stands beside the register, so that the register sees one short wire
to its delay cell whatever the chain order.

The timing session of the stage alone on a hand-built tree, with no wires,
gives 0.20 to 0.95 ns by edge and corner. The layout adds the scan launch
registers' slower clock-to-output and the skew between the branch's leaves.

Sign-off
--------

The design is flat, one level, so sign-off's timing of the whole layout is the
flat timing; no hierarchy has to be timed apart. Sign-off runs the modes
``func``, ``shift`` and ``capture`` at the slow, typical and fast corners. In
the test modes the tester holds ``rst_n`` high, drives every data input 5 to
10 ns after the rising edge of ``clk_core`` and strobes every output 10 ns
before the next one. The project's own checks cover what sign-off does not
measure: the scan shift through all four chains, the four-state reset check,
power by workload with the RAM enables and the gated-flop share, clocks by
domain, and the signal layers.

RTL changes
-----------

The die and core outline above are fixed. An RTL change needs a reason from
a sign-off report, a review finding or a failing test, and comes with a bench
run that fails without it. Sign-off plants each such repair's removal as a
fault and must see that run fail. Coverage is part of the continuous
integration run. The layout is built from the RTL on the fixed floorplan,
and the spare-cell stage then adds the spare groups to the routed layout
without moving any cell.
