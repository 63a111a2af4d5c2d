==============================
Sucrose-MFNR integration notes
==============================

Sucrose-MFNR is one flat hard block, ``sucrose_mfnr``, placed in the raw
pipeline of the camera SoC between the burst aligner and the raw writer. It
takes one beat per ``clk`` cycle from the aligner, returns one merged quad per
cycle to the raw writer and is configured over AXI4-Lite from the subsystem
fabric. The ports, registers and their timing are specified in *Sucrose-MFNR
interface*. These notes give what the SoC must provide around the block.

Pixel stream and credits
========================

The input is a valid-only stream without back pressure. The raw writer returns
credits to the aligner as it takes the output, and each beat that the block
accepts gives one output beat. The latency is 1,026 beats plus L cycles, at
most 1,060 cycles with a gapless input (1,056 planned), and the raw writer
buffer and the downstream tile metadata are sized to it.

The aligner must:

- send 512 x ``FRAME_ROWS`` beats for each frame, the first with ``in_sof``,
- leave at least 1,026 cycles without a beat between the last beat of a frame
  and the next ``in_sof``, because the block generates its flush in those
  cycles,
- send no beat outside a frame.

A beat that breaks these rules is dropped, and its credit is lost, as listed
in *Sucrose-MFNR interface*, section Dropped beats and credits. The SoC must
reset the credit count and the stripe position of the aligner and the frame
state of the raw writer with ``rst_n``. After a core reset in mid-frame the
block has dropped the beats in flight. Without this reset the aligner would
run short of credits and continue its stripe without ``in_sof``, and each of
its beats would be dropped as a stray beat. With it, the first beat of the
aligner after the reset carries ``in_sof``. Recovery from any case that drops
beats needs the same reset of the block, the aligner and the raw writer
together.

Port timing budgets are 400 ps of input delay from the aligner, 450 ps of
output delay to the raw writer and 1.1 ns for the AXI4-Lite ports in both
directions.

Clocks
======

``clk`` runs at 1.0 GHz. ``aclk`` runs at 500 MHz and is ``clk`` divided by
two outside the block, with rising edges aligned. The block receives the
divided clock and does not divide it. The two clocks are synchronous, and the
block has no synchronizer between them.

The SoC clock tree must deliver ``clk`` and ``aclk`` aligned within 20 ps at
the block boundary. The block constraints add these 20 ps to the setup and the
hold uncertainty of every path between the two clocks. Inside the block the
``aclk`` tree is balanced to the mean register arrival of ``clk`` within
20 ps.

Resets
======

``rst_n`` is synchronous to ``clk`` and ``aresetn`` to ``aclk``, both active
low, and each resets its domain alone. The AXI4-Lite master and the fabric
path to the block are reset with ``aresetn``. The aligner and the raw writer
are reset with ``rst_n`` as described above.

At power on, ``rst_n`` and ``aresetn`` must be 0 together for at least one
``aclk`` cycle with both clocks running. This joint reset also sets the frame
set of the block to the register reset values. The order in which the two
resets are released is free.

Software sequence
=================

Settings are ``FRAME_ROWS``, ``RAMP_START``, ``RAMP_SLOPE`` and the 33 noise
knots. A frame takes them at its ``in_sof`` only while ``CONTROL.UPDATE`` is
set, and any settings write clears ``UPDATE``. Software therefore changes
settings as follows:

1. Write the settings registers that change.
2. Write 1 to ``CONTROL.UPDATE`` after the last settings write.
3. Write no settings until a read of ``CONTROL`` returns ``UPDATE`` = 0, which
   shows that a frame has taken them.

A settings write between steps 2 and 3 cancels the request, and software then
repeats step 2. The settings can be written during a frame, since the frame in
flight keeps the copy it started with.

The power-up sequence is:

1. Start ``clk`` and ``aclk``, and hold ``rst_n`` and ``aresetn`` at 0
   together for at least one ``aclk`` cycle, with ``scan_en`` at 0.
2. Release both resets, together with the aligner and the raw writer.
3. Write the settings, then write 1 to ``CONTROL.UPDATE``.
4. Start the first frame from the aligner with ``in_sof``.

Without step 3 the first frame uses the register reset values. After
``aresetn`` alone the settings registers read their reset values while the
frame set keeps the values in use. Software therefore writes the settings and
sets ``UPDATE`` again before it relies on them.

Scan
====

In ``func`` mode ``scan_en`` must be 0 and ``scan_in`` may be tied to 0.
``scan_out`` has no function. In ``shift`` mode ``scan_en`` is 1 and both
clock ports carry the 200 MHz test clock. The block has eight chains, from
``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 shift on ``clk`` and chain 7
on ``aclk``. The scan ports are timed with 2.0 ns of input and output delay at
200 MHz.

Power and physical data
=======================

The block is a rectangle twice as wide as it is tall, with the pixel input on
the west edge, the merged output on the east edge, and AXI4-Lite, clocks,
resets and scan on the south edge. The north edge has no pins. The block uses
M1 to M7. Its supply pins ``VDD`` and ``VSS`` are the M7 straps of its grid,
and the SoC grid must join them from M8 over the whole block, not only at the
edges. The limit of the block for static IR drop is 3% per rail from these pins,
18.9 mV at 0.63 V, with 3 mW on each 256x128 macro and 1.5 mW on each 256x64
macro. The drop of the SoC grid down to the M7 pins adds to it, and the SoC
budget must leave this share to the block.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - GDS
     - Full layout of the block
   * - LEF abstract
     - Outline, signal pins and their layers, supply pins on the M7 straps,
       obstructions on M1 to M7
   * - Liberty
     - Timing model of the block at each sign-off corner (SS, TT, FF)
   * - Netlist
     - Verilog netlist after routing, with the scan chains
   * - SPEF
     - Extracted parasitics of the netlist at each corner
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes
   * - Vt mix report
     - Share of SLVT and RVT cells after closure
