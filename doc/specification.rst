==========================
Sucrose-MFNR specification
==========================

Sucrose-MFNR merges a burst of four aligned raw frames, a reference and three
alternates, into one frame. It sits in the raw pipeline of the camera SoC
between the burst aligner and the raw writer, and it is the only merge engine
in the SoC. Each input beat carries the same Bayer quad (2x2 pixels, 12-bit
unsigned after black level) of the four frames and an 8-bit alignment residual
for each alternate. For each quad the block compares the local 3x3 mean of
each alternate with the mean of the reference, in units of the noise sigma
that the reference mean predicts. The largest difference over the four pixel
positions, dilated over 3x3 quads and raised by the tile residual, is mapped
to a weight. The merged pixel is the weighted mean of the four frames, with
the reference at weight 1.

The block returns one merged quad per cycle at 1.0 GHz. A 12 MP burst
(2,000 by 1,500 quads in four stripes of 512 quad columns) takes
4 x 512 x 1,500 = 3,072,000 beats, about 3.07 ms plus 1,026 flush cycles per
stripe. Each quad leaves the block 1,026 beats plus a fixed depth of L cycles
after its input beat.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - Kit and level
     - ASAP7, one flat block ``sucrose_mfnr``
   * - Clocks
     - ``clk`` 1.0 GHz, ``aclk`` 500 MHz (``clk`` divided by two)
   * - Throughput
     - one quad per ``clk`` cycle, no stall
   * - Latency
     - 1,026 beats plus L = 32 cycles, 1,058 cycles with a gapless input
       (at most 1,060)
   * - Stripe
     - 512 quads wide, 1 to 4,096 rows (``FRAME_ROWS``)
   * - Alternates
     - ``ALTERNATES`` = 3 (parameter, default 3)
   * - Memories
     - eight ``fakeram_256x128`` and two ``fakeram_256x64`` macros
   * - Size
     - about 50,000 cells and about 7,000 um2 of cell area (estimates)

Data flow
=========

Data flows from the pixel input on the west edge to the merged output on the
east edge. The ingress registers the input port, counts the row and column of
each accepted beat, computes the border and output flags and generates the
flush beats after the last row. Each of the four frames then has a line buffer
that holds its two previous quad rows, a window of 3x3 quads with border
replication and a local-mean unit that forms the 3x3 sum of each pixel
position.

The noise model turns each reference sum into an inverse sigma, and the
distance unit scales the absolute difference of reference and alternate sums
by it and keeps the largest of the four positions for each alternate. The
distance buffer stores two rows of these distances, takes the 3x3 maximum and
adds the residual of the output quad. The weight unit maps this score through
a programmable ramp to a weight. The accumulate unit forms the weighted sum of
the raw quads and the sum of the weights. The reciprocal unit inverts the
weight sum, and the normalize unit multiplies, rounds, clamps and drives the
output port.

The raw quads and residuals that the accumulate and distance-buffer units need
are taken from the window registers ahead of the border multiplexers, because
after them the quad at column 511 would be replaced by its neighbour. The
register file on ``aclk`` holds the settings, and the frame set on ``clk``
holds the copy in use for the current frame.

Units
=====

Each unit is one module in one file. A unit in the pipeline declares its depth
as ``localparam int LATENCY`` and has that many cycles from valid in to valid
out. The top level ``sucrose_mfnr`` sums the depths and delays side-band
signals that a unit does not use with ``mfnr_delay``.

.. list-table::
   :header-rows: 1
   :widths: 24 12 54 10

   * - Unit
     - Instances
     - Function
     - LATENCY
   * - ``mfnr_ingress``
     - 1
     - Input register, position, border and output flags, flush beats, framing
       errors
     - 2
   * - ``mfnr_line_buffer``
     - 4
     - Two previous quad rows of one frame in an even and an odd bank
     - 2
   * - ``mfnr_window``
     - 4
     - 3x3 window shift and border multiplexers
     - 1
   * - ``mfnr_local_mean``
     - 4
     - Column sums, then window sums for the four pixel positions
     - 2
   * - ``mfnr_noise_model``
     - 1
     - Knot read and linear interpolation to an inverse sigma, inside the
       distance path
     - 5
   * - ``mfnr_distance``
     - 1
     - Absolute differences, distance multiply, maximum over positions
     - 8
   * - ``mfnr_distance_buffer``
     - 1
     - Two rows of distances, 3x3 maximum, residual add
     - 4
   * - ``mfnr_weight``
     - 1
     - Ramp from score to weight
     - 3
   * - ``mfnr_accumulate``
     - 1
     - Weighted numerators and the weight sum
     - 3
   * - ``mfnr_reciprocal``
     - 1
     - Seed table and one Newton step
     - 4
   * - ``mfnr_normalize``
     - 1
     - Multiply, rounding, clamp and output register
     - 3
   * - ``mfnr_config_shadow``
     - 1
     - Frame set of the settings on ``clk``
     - none
   * - ``mfnr_registers``
     - 1
     - AXI4-Lite slave and register file on ``aclk``
     - none
   * - ``mfnr_sram_256x128``, ``mfnr_sram_256x64``
     - 8, 2
     - Macro wrappers with the read capture register
     - none
   * - ``mfnr_clock_gate``
     - many
     - Wrapper of the integrated clock gate of the kit
     - none

Pipeline
========

The table gives the stages. The last column is the cycle in which the unit
output is valid, counted from the cycle in which the beat is on the input port.

.. list-table:: Stages
   :header-rows: 1
   :widths: 26 54 10 10

   * - Unit
     - Work
     - Cycles
     - Output
   * - ``mfnr_ingress``
     - Input register, then position and flags
     - 2
     - 2
   * - ``mfnr_line_buffer``
     - Bank read and capture register
     - 2
     - 4
   * - ``mfnr_window``
     - Window shift and border multiplexers
     - 1
     - 5
   * - ``mfnr_local_mean``
     - Column sums, then window sums
     - 2
     - 7
   * - ``mfnr_distance``
     - Knot read and interpolation (``mfnr_noise_model``, 5 cycles) beside
       the absolute differences, then two multiply stages and the maximum over
       positions
     - 8
     - 15
   * - ``mfnr_distance_buffer``
     - Bank read, dilation window, 9-way maximum, residual add
     - 4
     - 19
   * - ``mfnr_weight``
     - Ramp subtract, multiply, limit
     - 3
     - 22
   * - ``mfnr_accumulate``
     - Weight products, numerator and denominator sums
     - 3
     - 25
   * - ``mfnr_reciprocal``
     - Seed, product, Newton step
     - 4
     - 29
   * - ``mfnr_normalize``
     - Multiply, rounding and clamp, output register
     - 3
     - 32

The side paths below are ``mfnr_delay`` lines in the top level. Their lengths
follow from the table.

.. list-table:: Side paths
   :header-rows: 1
   :widths: 50 25 25

   * - Signals
     - From, to
     - Cycles
   * - Pixel-window edge flags
     - ingress, window
     - 2
   * - Start-of-frame marker
     - ingress, noise model
     - 5
   * - Pixel-window column and output-centre flags
     - ingress, distance buffer
     - 13
   * - Output-quad residuals
     - window, distance buffer
     - 10
   * - Start-of-frame marker
     - ingress, weight
     - 17
   * - Output-quad raw quads of the four frames
     - window, accumulate
     - 17
   * - Numerators
     - accumulate, normalize
     - 4
   * - Output valid, sof and eof flags
     - ingress, normalize
     - 27

Latency
-------

The merged quad at row R and column C uses the dilated distance of rows R-1 to
R+1 and columns C-1 to C+1. The distance at (R+1, C+1) uses the pixel window
of rows R to R+2 and columns C to C+2, which is complete with the input beat
at (R+2, C+2). In the linear beat order this beat comes 2 x 512 + 2 = 1,026
beats after the beat of the quad itself. The output then leaves L cycles after
that later beat has been on the input port.

The raw writer and the downstream tile metadata are sized to a latency of two
quad rows plus at most 36 cycles, which is 1,060 cycles with a gapless input.
With 1,026 beats taken by the windows, L can be at most 34 cycles. L is
32 cycles, which gives a latency of 1,058 cycles, 2 cycles below the limit. If
the budget runs short, the line-buffer read can start one beat early, because
the column of the next beat is known, which saves up to two cycles.

Number formats
==============

All arithmetic is exact integer arithmetic except the reciprocal, which is
defined bit for bit below. The reference model is the authority on the results.
Pixel positions in a quad are p0 (top left) in bits 11:0, p1 (top right) in
23:12, p2 (bottom left) in 35:24 and p3 (bottom right) in 47:36. Frame f is
the reference (f = 0) or alternate a (a = 0 to 2).

.. list-table::
   :header-rows: 1
   :widths: 26 16 26 32

   * - Quantity
     - Format
     - Range
     - Width from
   * - Pixel
     - u12
     - 0 to 4,095
     - input
   * - Window sum ``S_f[p]``
     - u16
     - 0 to 36,855
     - 9 x 4,095
   * - Noise index ``x``
     - u16
     - 0 to 64,496
     - (7 x 36,855) >> 2
   * - Knot ``K[i]``
     - u16
     - 0 to 65,535
     - register
   * - Inverse sigma ``inv[p]``
     - u16
     - between two knots
     - interpolation
   * - Difference ``delta``
     - u16
     - 0 to 36,855
     - as the sums
   * - Product ``delta * inv``
     - u32
     - below 2^32
     - 16 + 16 bits
   * - Distance ``d``, ``D_a``, ``M_a``
     - u6.4
     - 0 to 1,023
     - saturated
   * - Residual
     - u4.4
     - 0 to 255
     - input
   * - Score ``s_a``
     - u7.4 (11 bits)
     - 0 to 1,278
     - 1,023 + 255
   * - Ramp product
     - u19
     - 0 to 325,890
     - 1,278 x 255
   * - Ramp step ``t``
     - u15
     - 0 to 20,368
     - product >> 4
   * - Weight ``w_a``
     - u1.7 (8 bits)
     - 0 to 128
     - ramp limit
   * - Numerator ``num[p]``
     - u21
     - 0 to 2,096,640
     - 512 x 4,095
   * - Denominator ``den``
     - u10
     - 128 to 512
     - 128 + 3 x 128
   * - Seed ``y0``
     - u17
     - 32,736 to 130,561
     - seed table
   * - Newton error ``e``
     - u25
     - 16,712,063 to 16,842,624
     - 2^25 - den x y0
   * - Reciprocal ``y1``
     - u17
     - 32,767 to 131,070
     - (17 + 25 bits) >> 24
   * - Output pixel
     - u12
     - 0 to 4,095
     - clamp

Local mean
----------

The mean of each frame and pixel position is kept as the 9-pixel sum of the
window after border replication. The factor 1/9 is folded into the noise
table, and the block has no divider. The largest sum, 9 x 4,095 = 36,855, fits
in 16 bits.

Noise index and inverse sigma
-----------------------------

::

   x      = (7 * S_ref[p]) >> 2
   seg    = x[15:11]
   frac   = x[10:0]
   inv[p] = K[seg] + (((K[seg+1] - K[seg]) * frac) >>> 11)

The difference of two knots is a signed 17-bit value and the product with the
11-bit fraction is signed 28 bits. The arithmetic shift rounds toward minus
infinity. The result lies between the two knots and is therefore u16. The
factor 7/4 maps the largest sum to 64,496, where ``seg`` is 31, and all 33
knots are read. Indexed by the sum alone, the largest sum would reach
segment 17 only. A knot holds ``2^20 / (9 * sigma)`` for the mean at the knot,
so that the distance below comes out in sixteenths of sigma. The default knots
and their formula are given in *Sucrose-MFNR interface*, section Registers.

Distance and dilation
---------------------

::

   delta = |S_ref[p] - S_a[p]|
   d     = min(1023, (delta * inv[p]) >> 16)
   D_a   = max(d over p = 0 to 3)
   M_a   = max(D_a over the 3x3 distance window)
   s_a   = M_a + residual_a

The product ``delta * inv`` is ``2^16 * 16 * (delta / 9) / sigma``. After the
shift, ``d`` is the mean difference in sixteenths of sigma (u6.4). It is
truncated and saturated at 1,023 (63.94 sigma). The residual (u4.4 in sigma
units) is the one that arrived on the beat of the output quad. The score
``s_a`` is at most 1,278 and fits in 11 bits.

Weight ramp
-----------

::

   if s_a <= RAMP_START:  w_a = 128
   else:                  t   = ((s_a - RAMP_START) * RAMP_SLOPE) >> 4
                          w_a = 0 if t >= 128 else 128 - t

``RAMP_START`` is in the units of the score (sixteenths of sigma) and
``RAMP_SLOPE`` is u4.4 in weight steps per score step. With the reset values
(32 and 16) the weight is 1.0 up to 2 sigma and falls to 0 at 10 sigma. The
weight is u1.7, where 128 stands for 1.0.

Accumulation
------------

::

   num[p] = 128 * ref[p] + sum over a of (w_a * alt_a[p])
   den    = 128 + sum over a of w_a

Each product is at most 128 x 4,095 = 524,160 and fits in 19 bits. Four of
them sum to at most 2,096,640, below 2^21. The raw quads are those of the
output quad itself.

Reciprocal
----------

::

   i  = (den >> 1) - 64
   y0 = SEED[i] = floor(2^25 / (257 + 4 * i))
   e  = 2^25 - den * y0
   y1 = (y0 * e) >> 24

The seed table has 193 constant entries (``i`` = 0 to 192). Entry ``i``
serves the denominators ``2i + 128`` and ``2i + 129``. Since ``257 + 4i``
is twice their midpoint, ``y0`` approximates ``2^24 / den``. The Newton step
``y1 = y0 * (2 - den * y0 / 2^24)`` is written with ``e`` in place of the
bracket. Over all denominators ``den * y0`` stays below 2^25. The error ``e``
is then positive, and ``y1`` is below 2^17.

Normalization
-------------

::

   q[p]   = (num[p] * y1 + 2^23) >> 24
   out[p] = min(4095, q[p])

The product is at most 38 bits, and adding 2^23 before the shift rounds half
up. The result is within one LSB of ``round(num / den)``, and 2.9% of random
cases differ by one. Because no pixel exceeds 4,095, ``q`` stays at or
below 4,095 for any denominator, and the clamp only guards the definition.

Borders and flush
=================

A frame is a stripe 512 quads wide and H rows high (H = ``FRAME_ROWS``, where
0 stands for 4,096). Accepted beat k, counted from the beat with ``in_sof``,
has row r = k div 512 and column c = k mod 512.

The pixel window at beat k is centred on quad k-513. Its centre is at row r-1
and column c-1 for c of 1 or more, and at row r-2 and column 511 for c = 0.
The distance window at beat k is centred on the output quad j = k-1026, at row
r-2 and column c-2 for c of 2 or more, and at row r-3 and column c+510 for c
below 2. Both windows replicate the border. A window row above row 0 or below
row H-1 is replaced by the centre row, and a column left of column 0 or right
of column 511 by the centre column. Rows are replaced before columns, which is
the same as clamping each coordinate.

For each beat the ingress computes the flags top (centre row 0), bottom
(centre row H-1), left (centre column 0) and right (centre column 511) for
both centres, and the output flags valid (j of 0 or more), sof (j = 0) and eof
(j = 512H-1). The flags and a start-of-frame marker (k = 0) travel with the
beat. Each border multiplexer and the output stage therefore use the position
of the beat in hand, and a new frame can follow the previous one at the
minimum gap.

After the last accepted beat (k = 512H-1) the ingress generates 1,026 flush
beats (k = 512H to 512H+1025), one per cycle, with zero pixels and residuals.
They complete the windows of the last two rows and two columns, and these quads
leave with the same latency as the others. Position k, an accepted beat or a
flush beat, gives output quad k-1026, so the first 1,026 positions of a frame
give none, and the last flush beat carries ``out_eof``. A frame thus gives
512H output beats for its 512H accepted beats. The port timing, the framing
errors and the beats that are dropped are specified in *Sucrose-MFNR
interface*, section Frame protocol.

Settings in a frame
===================

The settings are ``FRAME_ROWS``, ``RAMP_START``, ``RAMP_SLOPE`` and the 33
noise knots. Software writes them on ``aclk`` at any time. The frame set in
``mfnr_config_shadow`` copies all of them on ``clk`` at an accepted ``in_sof``
that starts a frame, and only while ``UPDATE`` is set. A rewrite of the table
therefore does not split across frames. The rules of ``UPDATE`` are given in
*Sucrose-MFNR interface*, section Settings and UPDATE.

The frame set does not switch the whole pipeline at once, because the last
quads of the previous frame are still in flight when the next frame starts.
The ingress uses ``FRAME_ROWS`` from the frame set directly, since that value
changes only at an ``in_sof`` that the ingress accepts. The noise model holds
an active copy of the knots and the weight unit an active copy of
``RAMP_START`` and ``RAMP_SLOPE``. Each unit loads its copy from the frame set
when the beat with the start-of-frame marker reaches it, and uses the new copy
for that beat and the later ones. Active copies have no reset. The frame set
is kept through ``rst_n`` alone and ``aresetn`` alone, and it takes the
register reset values only when both resets are asserted in the same ``clk``
cycle.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Frequency
     - Definition
   * - ``clk``
     - 1.0 GHz
     - Core clock, clock port
   * - ``aclk``
     - 500 MHz
     - AXI4-Lite clock, ``clk`` divided by two outside the block with rising
       edges aligned. Constrained as a generated clock of ``clk`` (source the
       ``clk`` port, divide by 2) on the ``aclk`` port

The clocks are synchronous. Paths between them are timed over one ``clk``
period (1 ns) and need no synchronizer and no timing exception. The ``clk``
and ``aclk`` ports must be aligned within 20 ps at the block boundary,
and the constraints add 20 ps to the setup and the hold uncertainty of every
path between the two clocks.

.. list-table:: Signals between the clocks
   :header-rows: 1
   :widths: 20 50 30

   * - Direction
     - Signals
     - Kind
   * - ``aclk`` to ``clk``
     - 559 setting bits, ``UPDATE``, the ``aresetn`` port (joint reset only)
     - levels
   * - ``clk`` to ``aclk``
     - three error events, ``update_taken``
     - levels held for two ``clk`` cycles
   * - ``clk`` to ``aclk``
     - ``BUSY``
     - live level

A level held for two ``clk`` cycles is sampled by one ``aclk`` edge, and the
sticky bits are kept in the ``aclk`` domain. No toggle crosses, because a
reset of one side alone would turn it into an event.

Resets
======

``rst_n`` and ``aresetn`` are synchronous and active low. Each resets its
domain alone. Control registers, valid flops and ``out_valid`` are reset, and
data flops have no reset. No port accepts a transfer while the logic behind it
is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - Ingress state (to idle), pipeline valids, ``out_valid``, event holds.
       The frame in flight is dropped.
     - Frame set, active copies, the register file
   * - ``aresetn`` alone
     - Register file to its reset values, ``UPDATE``, sticky error bits, AXI
       responses in progress
     - Frame set, active copies, the frame in flight
   * - Both in one ``clk`` cycle
     - All of the above, the frame set to the register reset values and
       ``update_taken``
     - Active copies (loaded at the next frame start)

The port behaviour of each reset is specified in *Sucrose-MFNR interface*,
section Resets.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Condition
   * - ``func``
     - ``scan_en`` = 0, ``clk`` at 1.0 GHz and ``aclk`` at 500 MHz
   * - ``shift``
     - ``scan_en`` = 1, both clock ports carry the 200 MHz test clock, all
       clock gates are open and the macro inputs ``ce_in`` are held low

Timing targets
==============

The targets hold at SS, 0.63 V, 100 C with 5% OCV, and hold is also met at FF.
Because the macros have a typical timing view only, a 10% derate applies to
them and their timing figures are estimates. The port budgets are the
specification's limits.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Target
   * - Setup and hold uncertainty
     - 30 ps and 8 ps, plus 20 ps between ``clk`` and ``aclk``
   * - Pixel inputs ``in_*``
     - input delay 400 ps of 1,000 ps
   * - Merged outputs ``out_*``
     - output delay 450 ps of 1,000 ps
   * - AXI4-Lite ``s_axi_*``
     - input and output delay 1.1 ns of 2.0 ns
   * - Scan ports ``scan_*`` in ``shift``, ``scan_en`` included
     - input and output delay 2.0 ns of 5.0 ns
   * - Threshold voltage mix after closure
     - at most 35% SLVT cells, at least 30% RVT cells

Memories
========

The block has ten single-port macros of the kit. Each wrapper drives its macro
and captures the macro output in a register. A read started in cycle t gives
data in cycle t+2. A read and a write of one bank in one cycle are not
allowed, and an assertion in the wrapper flags them. The assertion applies
outside ``shift`` only, because in ``shift`` every clock gate is open and the
macro enables are held low.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Instances
     - Macro
     - Contents
   * - ``u_line_ref``, ``u_line_alt1``, ``u_line_alt2``, ``u_line_alt3``, each
       with ``u_even`` and ``u_odd``
     - ``fakeram_256x128``
     - Two previous quad rows of one frame, even or odd columns
   * - ``u_distance_buffer.u_even``, ``u_distance_buffer.u_odd``
     - ``fakeram_256x64``
     - Two previous rows of distances, even or odd columns

Each bank holds the even or the odd columns, and the address is the column
divided by two. Because the stripe width is even, consecutive beats alternate
between the banks. The write-back for beat k (column c) needs the word read
for beat k. It is started together with the read for beat k+3, which uses the
other bank, and each bank sees one access per cycle. The written word puts the
new row into the row r-1 field and moves the old row r-1 field into the row
r-2 field. The last three write-backs of a frame wait for the first beats of
the next frame. They hold rows below the frame, which the next frame replaces
at its top border, and their timing changes no result.

.. list-table:: Line-buffer word (128 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents
   * - 47:0
     - Quad of row r-1
   * - 95:48
     - Quad of row r-2
   * - 103:96
     - Residual of row r-1 (alternates, 0 for the reference)
   * - 111:104
     - Residual of row r-2 (alternates, 0 for the reference)
   * - 127:112
     - 0

.. list-table:: Distance-buffer word (64 bits)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents
   * - 29:0
     - Distances of row r-1, alternate a in bits 10a+9:10a
   * - 59:30
     - Distances of row r-2, same layout
   * - 63:60
     - 0

A line-buffer word uses 2 x 48 + 2 x 8 = 112 of its 128 bits, and a
distance-buffer word uses 2 x 3 x 10 = 60 of its 64 bits. A bank of 256 words
holds 256 of the 512 columns.

Floorplan
=========

Outline
-------

The core is a rectangle twice as wide as it is tall, at 54% starting
utilization. Its area is the cell area of the netlist that placement starts
from plus the macro area, divided by 0.54. That netlist has scan flops, so each
synthesized flop is counted at the area of its scan flop (0.0729 um2 more). The macros take 8 x (16.72 x 84.0) + 2 x (16.72 x 42.0) =
12,640 um2. With the first estimate of 7,000 um2 of cells the core is
(7,000 + 12,640) / 0.54 = 36,370 um2, or about 270 um by 135 um. The first
synthesis sets the figure.

Macro row
---------

The macros have all pins on one vertical edge on M4 and stand in one row
along the north edge. From west to east come the pairs of the reference,
alternate 1, alternate 2 and alternate 3, and then the distance buffer. In
each pair the even bank is mirrored, and both banks face a pin channel of
about 14 um between them, where the bank logic of that frame is placed.
Neighbouring pairs stand back to back with a hard blockage over the narrow
gap. The two distance-buffer macros are stacked in one column of 84 um east of
the line buffers. The column faces west across a fifth pin channel. Only the
orientations R0, MY, MX and R180 are used, which keeps the pins on vertical
edges.

The row is nine macro columns of 16.72 um and five pin channels of 14 um,
150.5 + 70.0 = 220.5 um, and about 222 um with the gaps between pairs. This
leaves about 48 um at the east end of a 270 um core. The macros are 84 um
tall, which leaves a band about 51 um high along the south edge. The band and
the east end carry the datapath from the west pins to the east pins. The
macros obstruct M1 to M4, and M5 to M7 are free over them.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports
     - Count
   * - West
     - ``in_valid``, ``in_sof``, ``in_ref``, ``in_alt``, ``in_residual``
     - 1 + 1 + 48 + 144 + 24 = 218
   * - East
     - ``out_valid``, ``out_sof``, ``out_eof``, ``out_data``
     - 1 + 1 + 1 + 48 = 51
   * - South
     - ``s_axi_*`` (106), ``clk``, ``aclk``, ``rst_n``, ``aresetn`` (4),
       ``scan_en``, ``scan_in``, ``scan_out`` (17)
     - 127
   * - North
     - none
     - 0

The AXI4-Lite count is 14 on the write address channel, 38 on the write data
channel, 4 on the write response channel, 14 on the read address channel and
36 on the read data channel. The west and east pins are on the horizontal
layers M4 and M6, and the south pins on the vertical layer M5. West pins on M4
stay below the macro row, which obstructs M4. The average pitch is 0.62 um on
the west edge (218 pins over 135 um) and 2.1 um on the south edge (127 pins
over 270 um), far above the track pitch of 48 nm to 64 nm.

Routing layers and power grid
-----------------------------

Signals are routed on M2 to M7, within the M1 to M7 stack of the
specification's limits. M1 carries cell pins and rails only.

The power grid has M1 and M2 rails along the 0.27 um cell rows, vertical M5
straps, horizontal M6 straps and vertical M7 straps. The M7 pitch leaves M7
tracks for signals between the straps. The M5 straps cross the macros to
reach their M4 supply stripes. The supply pins of the block (``VDD``,
``VSS``) are the M7 straps, where the SoC grid joins from M8 over the whole
block. M6 and M7 are joined with ``add_pdn_connect -cut_pitch {0.34 0.08}``,
as the kit needs. Static IR drop is judged at SS with 3 mW on each 256x128
macro and 1.5 mW on each 256x64 macro (27 mW in all), and the limit of 3% per
rail is 18.9 mV at 0.63 V.

Clock tree
==========

Structure
---------

``clk`` enters at the south edge, drives a port buffer and runs as a trunk to
the centre of its sinks. The tree builder sees two groups below the trunk. The
clock pins of the 154 clock gates (``mfnr_clock_gate``, one ``ICGx2`` each)
form one group, on which it builds an H-tree with sink clustering. The 150
free registers (valid bits, control) form the other, behind a buffer that
drives the net ``clk_regs``. Every gate then gets a tree of its own below it,
built from clusters of its registers. A gate therefore sits between the upper
tree and its own subtree, at a depth of three to six buffers from the root,
and its registers sit two to seven buffers below it, according to how many
registers it has and how far they spread.

.. list-table:: Clock tree plan
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Plan
   * - Trunk
     - From the south port buffer to the centre of the sinks, with the tree
       builder's non-default rule (double spacing) on the root nets
   * - Clock gates
     - Left where placement puts them, beside their registers. Each gate is a
       sink of the upper tree and the root of its own subtree
   * - Sink grouping
     - The tree builder's clustering below each gate, at its default size and
       diameter
   * - Buffers
     - ``BUFx4``, ``BUFx8`` and ``BUFx12`` in RVT for the tree, ``BUFx4`` RVT
       for the delay buffers of the balance
   * - Layers
     - Clock wires estimated on M5 (19 ohm/um) during the tree run; routed
       with the signals on M2 to M7
   * - Branch balance
     - Each gated branch, and the free registers as one branch, is moved as
       a whole after the build until its mean arrival at SS lies within 10 ps
       of the ``clk`` mean
   * - Macro clock pins
     - Each macro on a buffer of its own beside the driver of the nearest
       register leaf, moved up while that clocks it earlier, to a lead of
       50 ps to 200 ps, ahead of the branch balance
   * - ``aclk``
     - A chain of buffers after the port buffer brings its mean arrival
       within 20 ps of the ``clk`` mean at SS and FF

The builder balances the gated branches on its own delay estimates, which
leave out most of the wire below the gates. A branch then comes out later the
deeper it is, about 20 ps to 30 ps a level at SS. In the trial without the
balance the branch means spread over about 200 ps at SS, while most branches
were within 10 ps to 40 ps inside. The balance therefore moves branches, not
registers. It measures every ``clk`` register on placement parasitics at SS
and FF and groups the arrivals by the gate above them. A branch more than
10 ps late takes its clock from the net above the buffer that drives its gate
(a delay buffer left without a load is removed). A branch more than 10 ps
early gets ``BUFx4`` delay buffers ahead of its gate, one for each 17 ps. The
measurement and the edits repeat for eight rounds. The balance runs after
the macro buffers are in place, because they load the free registers' tree,
and before the ``aclk`` root delay, which follows the ``clk`` mean. The gates
need no change in the RTL.

The macro clock pins are taken off the tree before it is built, because the
builder would otherwise put them on a tree of their own and clock them well
apart from the registers that feed them. Each macro gets its own buffer,
placed beside the driver of the nearest register leaf so that the long wire
along the macro row is its own, and the buffer is moved up the register tree while that clocks the macro earlier at SS and at
FF, until it leads the mean register arrival by 50 ps, and never by more than
200 ps. The lead covers the 50 ps hold time of the macro inputs, which would
otherwise need hold buffers on each of the 1,252 macro input pins. The paths
into the macros start at registers and give up the lead from their setup
slack, and the read paths gain it.

The ``aclk`` tree reaches 585 registers and is far shallower than the ``clk``
tree, so its root is delayed after the tree is built until the two mean
arrivals match within 20 ps at SS and at FF. Without it each setting bit from
``aclk`` to ``clk`` would miss hold by about 150 ps.

Budget
------

.. list-table:: Skew and insertion budget of ``clk``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - SS
     - FF
     - Source
   * - Insertion delay, mean register arrival
     - about 570 ps
     - about 300 ps
     - tree trials before the balance
   * - Spread inside a branch
     - up to 60 ps
     - up to 35 ps
     - tree trials before the balance
   * - Branch means after the balance
     - within 10 ps
     - within 10 ps
     - plan
   * - Skew after the tree stage
     - 65.3 ps
     - 47.1 ps
     - run r22, trial t8
   * - Routing and extraction against the estimate
     - 20 ps
     - 10 ps
     - allowance
   * - Skew, largest minus smallest arrival
     - at most 100 ps
     - at most 60 ps
     - target
   * - Skew on the final database, extracted wires
     - 110.6 ps
     - 56.3 ps
     - run r35, clock report on r34's final database
   * - Insertion delay on the final database
     - 581.4 ps
     - 307.1 ps
     - run r35, clock report on r34's final database

After routing, the tree's cells keep their places. The ECO on the routed block
moves each clock driver whose port registers arrive more than 35 ps after the
mean at SS onto the net above its input, one buffer higher, and then repairs
setup and hold. A last stage reads the extraction of the ECO's route: the tree
buffer above each port register that still arrives more than 35 ps after the
mean at some corner goes to a faster threshold voltage, and then cells on
setup paths do, without touching a wire.

The plan first set no limit on the wire of a leaf. In run r23, 12 register
clock pins of the free-register tree (``clk_regs``, the 150 registers that no
gate serves) ended over the 60 ps slew limit at TT, up to 69.7 ps, on four
leaf nets of nine sinks or fewer whose buffers stood up to about 60 um from
their registers. With those leaves split (run r24), run r26 still had 4 pins
over the limit, up to 60.9 ps, on one leaf of a gated quad-delay branch:
14 registers over 61.7 um with the ``BUFx12`` near one end. The clock-tree
stage therefore cuts every leaf, gated or free, whose registers span more than
60 um at its widest gap, with a new buffer of the same cell for the far part
driven from the same net, and moves each leaf buffer that spans more than
60 um with its registers to their centre, ahead of the balance. In run r27 it
split 33 leaves and moved 16 buffers, and the sign-off run found the worst
register clock pin at 48.5 ps at TT.

Hold repair
-----------

Hold is repaired three times: at the tree stage on placement parasitics, at
global route on the global routes, and in the ECO on extracted wires, each to
a margin of 10 ps at FF. Setup repair runs first with the platform's dont-use
list. Hold repair then also has the kit's four RVT delay cells (``HB1xp67`` to
``HB4xp67``), which the platform bars with every fractional-drive cell. At FF
an ``HB4xp67`` gives about 40 ps for 0.102 um2, where a ``BUFx2`` gives about
16 ps for 0.073 um2, so a fix takes fewer cells and less area. With the same
tree the count after the tree stage fell from 6,192 to 3,981 and the area of
the hold buffers from 451.4 um2 to 404.7 um2 (run r25).

Scan
====

The design is full scan with synchronous reset. After synthesis a script of
the project swaps each flop for the scan flop ``SDFHx*`` of the kit and
stitches eight chains by location after global placement, so that placement
sees them. Chains 0 to 6 are on ``clk`` and chain 7 is on ``aclk``, and no
chain mixes the two clocks. The chains are balanced within each domain, 2,235
or 2,236 flops on each ``clk`` chain and 585 on chain 7. In the RTL
``scan_in`` is unused and ``scan_out`` is tied to 0.

Once the tree is built, the chains are stitched again within each domain in
the order of the leaf nets, walked as a serpentine over the leaf buffers, and
within a leaf from the latest clock arrival to the earliest. Consecutive flops
then share a leaf or sit on neighbouring leaves, and a link inside a leaf runs
from a later clock to an earlier one, which needs no hold buffer. On the
balanced tree this cut the scan-input hold misses at FF from 2,374 to 183 and
about doubled the scan wire (placement parasitics, run r22). No lock-up latch
is used.
After stitching, ``scan_out[n]`` is driven by the last flop of chain n.

Clock gating
============

Pipeline data groups sit behind ``mfnr_clock_gate`` instances, each enabled by
the valid bit that enters the group, with the test enable on ``scan_en``.
``mfnr_delay`` has one gated group for each stage and serves the side paths.
Valid flops, ``out_valid`` and the control registers stay on the free clock.
An empty pipeline can then load its first beat, and a drained one cannot
repeat its last. A gated group that contains reset flops has the enable of its
gate OR-ed with ``!rst_n``, because a synchronous reset does not reach a
register whose clock is stopped. The datapath stops between frames only after
the last flush beat has left the output register.

Margins
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Budget
     - Limit
     - Design
     - Margin
   * - Pipeline depth L
     - 34 cycles
     - 32 cycles
     - 2 cycles
   * - Latency, gapless input
     - 1,060 cycles
     - 1,058 cycles
     - 2 cycles
   * - Macro row width
     - 270 um (estimate)
     - about 222 um
     - about 48 um
   * - Line-buffer word
     - 128 bits
     - 112 bits
     - 16 bits
   * - Distance-buffer word
     - 64 bits
     - 60 bits
     - 4 bits
   * - ``aclk`` to ``clk`` mean arrival
     - 20 ps
     - balanced
     - after the clock-tree run
