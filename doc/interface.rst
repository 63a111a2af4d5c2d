======================
Sucrose-MFNR interface
======================

Sucrose-MFNR takes a valid-only stream of Bayer quads from the burst aligner,
one beat per ``clk`` cycle with the same quad of a reference and three
alternate frames, and returns a valid-only stream of merged quads to the raw
writer. It does not stall and has no ready signal on either stream. The
settings are written through a 32-bit AXI4-Lite slave on ``aclk``.

Cycle n of a clock ends with its rising edge n. An input is in cycle n when it
is sampled at edge n. An output is in cycle n when the block drives it after
edge n-1, so that the receiver samples it at edge n. The ``aclk`` edges
coincide with alternate ``clk`` edges.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, 500 MHz, ``clk`` divided by two, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Synchronous reset of the ``clk`` domain, active low
   * - ``aresetn``
     - in
     - 1
     - ``aclk``
     - Synchronous reset of the ``aclk`` domain, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - Beat valid
   * - ``in_sof``
     - in
     - 1
     - ``clk``
     - First beat of a frame, read only with ``in_valid``
   * - ``in_ref``
     - in
     - 48
     - ``clk``
     - Reference quad, p0 in bits 11:0, p1 in 23:12, p2 in 35:24, p3 in 47:36
   * - ``in_alt``
     - in
     - 144
     - ``clk``
     - Alternate a (0 to 2) in bits 48a+47:48a, pixels as in ``in_ref``
   * - ``in_residual``
     - in
     - 24
     - ``clk``
     - Residual of alternate a in bits 8a+7:8a, u4.4 in sigma units
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - Merged quad valid
   * - ``out_sof``
     - out
     - 1
     - ``clk``
     - With quad (0, 0) of a frame
   * - ``out_eof``
     - out
     - 1
     - ``clk``
     - With quad (H-1, 511) of a frame
   * - ``out_data``
     - out
     - 48
     - ``clk``
     - Merged quad, pixels as in ``in_ref``
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``aclk``
     - Write address handshake
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``aclk``
     - Write byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``aclk``
     - Write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``aclk``
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``aclk``
     - Byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``aclk``
     - Write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``aclk``
     - Write response, always OKAY (0)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``aclk``
     - Read address handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - ``aclk``
     - Read byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``aclk``
     - Read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``aclk``
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``aclk``
     - Read response, always OKAY (0)
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in ``shift`` mode, 0 in ``func``. Opens all clock gates and holds
       the macros disabled. In ``shift`` the pixel and AXI4-Lite inputs are
       free. ``func`` mode after ``shift`` starts with the power-up sequence
       (*Sucrose-MFNR integration notes*, section Software sequence)
   * - ``scan_in``
     - in
     - 8
     -
     - Chain inputs, chains 0 to 6 on ``clk`` and chain 7 on ``aclk``
   * - ``scan_out``
     - out
     - 8
     -
     - Chain outputs. 0 in the RTL, driven by the chains after stitching

Frame protocol
==============

A frame is a stripe 512 quads wide and H rows high, where H is the
``FRAME_ROWS`` value of the frame set (0 stands for 4,096). The aligner sends
512H beats. A beat is a cycle with ``in_valid`` = 1, and the first beat of a
frame has ``in_sof`` = 1. In a cycle with ``in_valid`` = 0 the block ignores
``in_sof`` and the data. Gaps are allowed inside a frame. Accepted beat k
(0 for the beat with ``in_sof``) is the quad at row k div 512 and column
k mod 512.

Each accepted beat gives one output beat. The merged quad j appears on the
output L cycles after beat j+1026 has been on the input port, where L is the
fixed pipeline depth of 32 cycles (at most 34). After the last beat the block
generates 1,026 flush positions, one per cycle, which let the last two rows
leave without further input. The timing of a frame is as follows, with t_k the
cycle of beat k on the input port.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Cycle
   * - Beat k = 0 with ``in_sof``
     - t_0
   * - Last beat, k = 512H-1
     - t_last
   * - Flush position k = 512H+n, n = 0 to 1,025
     - t_k = t_last + 1 + n
   * - Merged quad j on ``out_data`` with ``out_valid`` = 1
     - t_(j+1026) + L
   * - ``out_sof`` (j = 0)
     - t_1026 + L
   * - ``out_eof`` (j = 512H-1)
     - t_last + 1026 + L
   * - Earliest ``in_sof`` of the next frame
     - t_last + 1027

With a gapless input the latency of each quad is 1,026 + L = 1,058 cycles
(at most 1,060). Gaps in the input appear at the output 1,026 beats later. The
last 1,026 quads of a frame leave in consecutive cycles. The output of a frame
has 512H beats, ``out_sof`` on the first and ``out_eof`` on the last.
``out_sof``, ``out_eof`` and ``out_data`` are 0 in every cycle in which
``out_valid`` is 0.

The aligner must leave at least 1,026 cycles without a beat between the last
beat of a frame and the next ``in_sof``. The block is idle from cycle
t_last + 1027 until the next accepted ``in_sof``.

Beats outside the rules
-----------------------

The ingress is in one of three states. It is idle before the first frame and
after each flush, in the frame state from t_0 + 1 to t_last and in the flush
state from t_last + 1 to t_last + 1026. Each beat is handled by the state of
its cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - State
     - Beat with ``in_sof``
     - Beat without ``in_sof``
   * - Idle
     - Accepted as k = 0, starts a frame
     - Dropped, ``STRAY_BEAT``
   * - Frame
     - Accepted as the next beat of the frame, ``SOF_IN_FRAME``
     - Accepted as the next beat
   * - Flush
     - Dropped, ``SOF_IN_FLUSH``
     - Dropped, ``STRAY_BEAT``

A beat with ``in_sof`` that is taken as an ordinary beat starts no frame,
copies no settings and moves no output marker. The error bits are sticky in
``STATUS``. Let E be the ``clk`` edge that samples the beat. The event sets
its bit at the ``aclk`` edge among E + 2 and E + 3, and that is the edge at
which it meets a W1C or a read (see Concurrent requests). A read of ``STATUS``
accepted at an ``aclk`` edge four or more ``clk`` cycles after E returns the
bit set.

Configuration interface
=======================

The slave is AXI4-Lite with 32-bit data and a 12-bit byte address, without
``prot`` signals. Registers are word aligned, and bits 1:0 of ``s_axi_awaddr``
and ``s_axi_araddr`` are ignored. All responses are OKAY. Byte strobes are
honoured, and a byte lane with its strobe at 0 keeps its bits.

The ready outputs are registered, because the port budgets (1.1 ns in and
1.1 ns out of a 2.0 ns period) leave no time for a path from a valid input to
a ready output. The master holds its valid signals, address and data until
the handshake, as AXI requires.

A write request is seen in a cycle n in which ``s_axi_awvalid`` and
``s_axi_wvalid`` are both 1, ``s_axi_awready`` is 0, ``s_axi_bvalid`` is 0
and ``aresetn`` is 1. ``s_axi_awready`` and ``s_axi_wready`` are then 1
together in cycle n+1 and 0 in all other cycles, and the write is accepted at
the edge that ends cycle n+1 if ``aresetn`` is still 1. The register changes
at that edge. ``s_axi_bvalid`` is 1 from cycle n+2 up to and including the
cycle in which ``s_axi_bready`` is 1. The next write is seen at the earliest
in the cycle after that. Back-to-back writes are therefore accepted every
third ``aclk`` cycle.

A read request is seen in a cycle n in which ``s_axi_arvalid`` is 1,
``s_axi_arready`` is 0, ``s_axi_rvalid`` is 0 and ``aresetn`` is 1.
``s_axi_arready`` is then 1 in cycle n+1 only, and the read is accepted at
the edge that ends cycle n+1 if ``aresetn`` is still 1. ``s_axi_rdata`` holds the register value as it
was before that edge. ``s_axi_rvalid`` is 1 from cycle n+2 up to and including
the cycle in which ``s_axi_rready`` is 1. Reads and writes are independent,
and one of each can be accepted at one edge.

In every cycle in which ``aresetn`` is 0, all ready and valid outputs of the
slave are 0.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 16 40

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4D464E52
     - Block identification ("MFNR")
   * - 0x004
     - ``PARAMS``
     - RO
     - 0x02000000 + ``ALTERNATES``
     - Build parameters
   * - 0x008
     - ``CONTROL``
     - RW
     - 0x00000000
     - Settings update request
   * - 0x00C
     - ``STATUS``
     - W1C, RO
     - 0x00000000
     - Sticky framing errors and activity
   * - 0x010
     - ``FRAME_ROWS``
     - RW
     - 0x000005DC
     - Stripe height H (1,500)
   * - 0x014
     - ``RAMP_START``
     - RW
     - 0x00000020
     - Score at which the weight starts to fall (32)
   * - 0x018
     - ``RAMP_SLOPE``
     - RW
     - 0x00000010
     - Weight steps per score step, u4.4 (16)
   * - 0x100 + 4i, i = 0 to 32
     - ``NOISE_KNOT[i]``
     - RW
     - see below
     - Inverse-sigma knot i

Unmapped offsets (0x01C to 0x0FC and 0x184 to 0xFFC) read 0 and ignore
writes. Bits outside the fields read 0 and ignore writes. Writes to ``ID`` and
``PARAMS`` are ignored.

.. list-table:: Fields
   :header-rows: 1
   :widths: 16 10 18 10 10 36

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Description
   * - ``PARAMS``
     - 3:0
     - ``ALTERNATES``
     - RO
     - ``ALTERNATES`` (3)
     - Number of alternate frames
   * - ``PARAMS``
     - 31:16
     - ``STRIPE_QUADS``
     - RO
     - 512
     - Stripe width in quads
   * - ``CONTROL``
     - 0
     - ``UPDATE``
     - W1S
     - 0
     - Writing 1 sets it, writing 0 has no effect. Reads its state
   * - ``STATUS``
     - 0
     - ``SOF_IN_FRAME``
     - W1C
     - 0
     - A beat with ``in_sof`` arrived inside a frame
   * - ``STATUS``
     - 1
     - ``SOF_IN_FLUSH``
     - W1C
     - 0
     - A beat with ``in_sof`` arrived during a flush and was dropped
   * - ``STATUS``
     - 2
     - ``STRAY_BEAT``
     - W1C
     - 0
     - A beat without ``in_sof`` arrived during a flush or while idle and
       was dropped
   * - ``STATUS``
     - 8
     - ``BUSY``
     - RO
     - 0
     - A frame or its flush is being taken in at the ingress
   * - ``FRAME_ROWS``
     - 11:0
     - ``FRAME_ROWS``
     - RW
     - 1,500
     - Rows H of a stripe, 0 stands for 4,096
   * - ``RAMP_START``
     - 10:0
     - ``RAMP_START``
     - RW
     - 32
     - In sixteenths of sigma
   * - ``RAMP_SLOPE``
     - 7:0
     - ``RAMP_SLOPE``
     - RW
     - 16
     - u4.4
   * - ``NOISE_KNOT[i]``
     - 15:0
     - ``KNOT``
     - RW
     - table
     - 2^20 / (9 sigma) at the noise index 2048i

``BUSY`` is a live level. A read accepted at an ``aclk`` edge from t_0 + 2
to t_last + 1028 (cycles as in Frame protocol) returns 1, and a read accepted
at any other edge returns 0. A core reset ends the span at the edge that
samples ``rst_n`` = 0. A read accepted within two ``clk`` cycles of either end
of the span can return either value. The last quad of the frame leaves the
output with ``out_eof`` in cycle t_last + 1026 + L, after ``BUSY`` has fallen,
so software that must see the frame complete waits for ``out_eof`` at the raw
writer.

The reset values of the knots follow ``K[i] = floor(2^20 / (9 * sqrt(4 +
0.5 * m_i)))`` with ``m_i = 2048 * i * 4 / (7 * 9)``, the mean at knot i, for
a read noise of 2 DN (variance 4) and a shot noise gain of 0.5.

.. list-table:: Reset values of NOISE_KNOT
   :header-rows: 1

   * - i
     - K[i]
     - i
     - K[i]
     - i
     - K[i]
   * - 0
     - 58254
     - 11
     - 4344
     - 22
     - 3076
   * - 1
     - 14024
     - 12
     - 4160
     - 23
     - 3008
   * - 2
     - 10063
     - 13
     - 3998
     - 24
     - 2945
   * - 3
     - 8258
     - 14
     - 3853
     - 25
     - 2886
   * - 4
     - 7169
     - 15
     - 3723
     - 26
     - 2830
   * - 5
     - 6422
     - 16
     - 3605
     - 27
     - 2777
   * - 6
     - 5868
     - 17
     - 3498
     - 28
     - 2727
   * - 7
     - 5437
     - 18
     - 3399
     - 29
     - 2680
   * - 8
     - 5089
     - 19
     - 3309
     - 30
     - 2635
   * - 9
     - 4800
     - 20
     - 3226
     - 31
     - 2592
   * - 10
     - 4555
     - 21
     - 3148
     - 32
     - 2551

Settings and UPDATE
===================

``FRAME_ROWS``, ``RAMP_START``, ``RAMP_SLOPE`` and ``NOISE_KNOT[0]`` to
``NOISE_KNOT[32]`` are the settings. A frame uses the frame set, a copy of the
settings that is made when an ``in_sof`` starts a frame, and only while
``UPDATE`` is set. The rules are:

- A write of 1 to ``CONTROL.UPDATE`` sets ``UPDATE``.
- Any accepted write to a settings register clears ``UPDATE``, whatever its
  strobes.
- ``aresetn`` clears ``UPDATE``.
- Let E0 be the ``clk`` edge that samples the ``in_sof`` beat that starts a
  frame, and E1 = E0 + 1. If ``UPDATE`` is set as the register file holds it
  between E0 and E1, the frame set copies the settings as held between E0 and
  E1 at E1. A write accepted at or before E0 is in that state, and a write
  accepted at E1 or later is not.
- The copy clears ``UPDATE`` at the ``aclk`` edge S that follows it, which is
  E0 + 2 when E0 is an ``aclk`` edge and E0 + 3 otherwise. A write of 1 to
  ``CONTROL.UPDATE`` accepted at S wins, and ``UPDATE`` stays set.
- The frame set keeps its contents through ``rst_n`` alone and ``aresetn``
  alone. It takes the register reset values when ``rst_n`` and ``aresetn`` are
  both 0 in one ``clk`` cycle.

Software writes the settings first and sets ``UPDATE`` after its last
settings write. A read of ``CONTROL`` that returns ``UPDATE`` = 0 after that
shows that a frame has taken the settings. A frame in flight keeps the
settings it started with, whatever is written during it.

Resets
======

Each reset acts on its domain alone. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Behaviour at the ports
   * - ``rst_n`` alone
     - A beat in a cycle with ``rst_n`` = 0 is ignored without an error. At
       the first edge that samples ``rst_n`` = 0 the ingress becomes idle and
       the pipeline is emptied, and the frame in flight is dropped without
       ``out_eof``. ``out_valid`` and the other outputs are 0 from the next
       cycle, and the output in the cycle of that edge is delivered as usual.
       The AXI4-Lite slave, the registers, ``UPDATE`` and the frame set are
       unchanged, and ``BUSY`` reads 0. The two-cycle hold of an error event
       can be cut off (see Concurrent requests)
   * - ``aresetn`` alone
     - The slave accepts no request, and a response in progress is
       discarded. At the first ``aclk`` edge that samples ``aresetn`` = 0 the
       registers take their reset values, ``UPDATE`` and the sticky bits are
       cleared and the settings registers show their reset values, while the
       frame set keeps its contents. The pixel stream is not disturbed. Error
       events whose hold ends while ``aresetn`` is 0 are not recorded. An
       ``in_sof`` at or after the first ``aclk`` edge that samples
       ``aresetn`` = 0 copies no settings, because ``UPDATE`` is 0 from that
       edge
   * - Both, power on
     - As both of the above, and the frame set takes the register reset
       values. Both resets must be 0 together for at least one ``aclk``
       cycle. The first frame after the reset uses the reset values unless
       software sets ``UPDATE`` after writing new settings

The first cycle after a reset is the first cycle whose closing edge samples
the reset at 1. After ``rst_n``, a beat with ``in_sof`` in that cycle is
accepted as k = 0, and a beat without ``in_sof`` is dropped with
``STRAY_BEAT``. After ``aresetn``, a request presented in that cycle is seen
there and accepted at the end of the next cycle. A read returns the reset
values. ``STATUS`` returns 0 in bits 2:0 unless an error event has occurred
in the last two ``clk`` cycles of the reset or after it, since no toggle
crosses between the domains.

Concurrent requests
===================

The table gives the outcome wherever two requests can meet on one register,
bit or resource. "Free" means that either order is allowed and both give the
same result.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Settings write accepted at E0 (the ``in_sof`` edge)
     - The write clears ``UPDATE`` before E1, and no copy is made. The frame
       keeps the previous frame set, and the new value waits for the next
       ``UPDATE``
   * - Settings write accepted at E1
     - The copy is made if ``UPDATE`` was set, with the values before the
       write. The write clears ``UPDATE``, and the new value waits for the
       next ``UPDATE``
   * - ``UPDATE`` write accepted at E0
     - Seen by the frame, which copies the settings
   * - ``UPDATE`` write accepted at E1
     - Not seen by the frame. If ``UPDATE`` was clear, it is set for the next
       frame. If it was already set, the copy is made and ``UPDATE`` is
       cleared at S, and the frame set then holds the current settings
   * - ``UPDATE`` write accepted at S, against the clear by the copy
     - The write wins and ``UPDATE`` stays set. The next frame copies again,
       unless a settings write clears it first
   * - Settings write after ``UPDATE`` has been set
     - ``UPDATE`` is cleared. The next frame does not copy, and software must
       set ``UPDATE`` again. A copy made before the write holds the values
       before it
   * - Settings or table write during a frame
     - The register changes at once and reads back the new value. The frame
       in flight is not affected
   * - Read and write of one register at one ``aclk`` edge
     - The read returns the value before the write. For ``STATUS`` it
       returns the bits before the clear
   * - Read and write of different registers at one edge
     - Free, both take effect
   * - Error event and W1C of its bit at one ``aclk`` edge
     - The event wins and the bit stays 1. A later W1C clears it once the
       hold has ended
   * - Error event and read of ``STATUS`` at one edge
     - The read returns the bit before the event
   * - Two error events of one kind within the hold
     - The hold restarts, and one bit is set
   * - ``rst_n`` asserted during the hold of an error event
     - The event can be lost if the hold is cut before the ``aclk`` edge that
       samples it
   * - ``rst_n`` = 0 at E1
     - The frame is dropped and no copy is made. ``UPDATE`` stays set, and
       the next frame copies the settings
   * - ``rst_n`` = 0 at an edge after E1, up to S
     - The frame is dropped, the copy stands and ``UPDATE`` is cleared at S
   * - ``rst_n`` and ``aresetn`` both 0 at E1
     - The power-on reset wins over the copy
   * - ``in_sof`` at or after the first ``aclk`` edge that samples
       ``aresetn`` = 0
     - No copy, because ``UPDATE`` is 0 from that edge. The frame uses the
       frame set
   * - Beat with ``in_sof`` inside a frame
     - Taken as the next beat, ``SOF_IN_FRAME``
   * - Beat with ``in_sof`` during the flush
     - Dropped, ``SOF_IN_FLUSH``, no copy
   * - Beat without ``in_sof`` during the flush or between frames
     - Dropped, ``STRAY_BEAT``
   * - Beats before the first ``in_sof`` after a reset
     - Dropped, ``STRAY_BEAT``
   * - Beat with ``in_sof`` at t_last + 1027
     - Starts the next frame

Dropped beats and credits
-------------------------

The raw writer returns the credits of the aligner as it takes the output. A
dropped beat therefore loses its credit. The table lists each case that drops
beats. A reset of the stream means ``rst_n`` together with the credit count
and the stripe position of the aligner and the frame state of the raw writer,
as required by *Sucrose-MFNR integration notes*, section Pixel stream and
credits.

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 14 22

   * - Case
     - Beats dropped
     - Credits lost
     - Error bit
     - Recovery
   * - ``rst_n`` alone in a frame or flush
     - Accepted beats whose quads have not left (up to 1,026 + L), and beats
       during the reset
     - All credits in flight
     - none
     - Reset of the stream, next frame from ``in_sof``
   * - Beats before the first ``in_sof``
     - Each such beat
     - One per beat
     - ``STRAY_BEAT``
     - Reset of the stream
   * - ``in_sof`` during the flush
     - That beat and the rest of its frame, until the credits run out
     - One per beat
     - ``SOF_IN_FLUSH``, ``STRAY_BEAT``
     - Reset of the stream
   * - Frame longer than 512H beats
     - Each beat after beat 512H-1
     - One per beat
     - ``STRAY_BEAT``
     - Reset of the stream
   * - Beats without ``in_sof`` between frames
     - Each such beat
     - One per beat
     - ``STRAY_BEAT``
     - Reset of the stream
   * - Frame shorter than 512H beats
     - None at first. The next ``in_sof`` continues the frame, and the beats
       of the next frame beyond the count fall into the cases above. Without
       further beats the last 1,026 quads stay in the block
     - As those cases
     - ``SOF_IN_FRAME``, then as above
     - Reset of the stream
   * - ``aresetn`` alone
     - None
     - None
     - none
     - Settings rewritten, then ``UPDATE``
   * - Mid-frame ``in_sof`` in a frame of the right length
     - None
     - None
     - ``SOF_IN_FRAME``
     - None needed
