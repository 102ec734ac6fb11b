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
