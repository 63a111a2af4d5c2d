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
accepts gives one output beat. The latency is 1,026 beats plus L = 32 cycles,
1,058 cycles with a gapless input. The raw writer buffer and the downstream
tile metadata are sized to the limit of 1,060 cycles.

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

.. list-table:: Insertion delay from the clock port to the mean register of the final database of run r34
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``aclk`` minus ``clk``
   * - SS
     - 581.4 ps
     - +10.0 ps
   * - TT
     - 406.6 ps
     - +9.4 ps
   * - FF
     - 307.1 ps
     - +7.0 ps

The SS and FF figures come from the clock report (``make clock-report``) of run
r35, and the TT figures from the clock check of r35's sign-off run, which times
TT as well.

The SoC tree must allow for these delays when it balances the block against
its neighbours. The port budgets of the block count from the mean register
arrival, so a budget seen at the port is shifted by the insertion delay.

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

``FRAME_ROWS`` must equal the height that the aligner sends, so it is changed
only between stripes. Software holds the aligner, writes the settings and
``UPDATE``, and starts the next stripe after the write response of ``UPDATE``.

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
clock ports carry the 200 MHz test clock. In ``shift`` the pixel and
AXI4-Lite inputs are free. ``func`` mode after ``shift`` starts with the
power-up sequence. The block has eight chains, from ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 6 shift on ``clk`` and chain 7 on ``aclk``.
Chains 0 to 6 hold 2,235 or 2,236 flops each and chain 7 holds 585. Each scan
flop has only an inverted output, so chains 0 and 7 deliver their pattern
inverted at ``scan_out``.

The scan ports, ``scan_en`` included, are timed with 2.0 ns of input and
output delay at 200 MHz. Like every port budget, the delay counts from the
mean register arrival of the test clock edge, which follows the edge at the
``clk`` port by the insertion delay above. A change of ``scan_en`` must
therefore reach the port no earlier than the mean register arrival after a
test clock edge and no later than 2.0 ns after it, so that the next edge is
the first to see it. On the final database of run r34 that window is 0.58 to
2.58 ns after the edge at the ``clk`` port at SS and 0.31 to 2.31 ns at FF.
``scan_en`` reaches 16,400 endpoints, and each has a setup and a hold check
from it in ``shift``. The worst setup slack of those paths is +2,013.7 ps at SS
and +2,429.9 ps at FF, the worst hold slack +61.6 ps at SS and +27.2 ps at FF
(``make scan-en-report`` in run r35).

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
budget must leave this share to the block. On the final database of run r34
the block's own drop is 13.1 mV (2.08%) with the sources at the M7 pins, and
the block draws 100.46 mW on the sustained workload at SS, 55.37 mW of it in
the macros (sign-off run r35).

The macros have typical views only. Their timing carries a 10% derate at
every corner, and their power and the timing of paths that touch them are
estimates.

Idle power
==========

The camera keeps the block powered through viewfinder idle between bursts.
Both clocks run and no beat arrives, and every clock gate of the datapath is
closed once the last flush beat has left the output register. The power that
remains is drawn by the clock tree up to the gates, the registers on the free
clocks, the clock pins of the macros and the leakage of every cell.

.. list-table:: Idle power in mW
   :header-rows: 1

   * - Corner
     - Total
     - Clock network
     - Register clock pins
     - Macro clock pins
     - Leakage
     - RVT
     - LVT
     - SLVT
     - Macros
   * - SS, 0.63 V, 100 C
     - 31.20
     - 2.140
     - 0.425
     - 26.90
     - 1.730
     - 0.163
     - 0.231
     - 0.047
     - 1.289
   * - TT, 0.7 V, 25 C
     - 31.47
     - 2.700
     - 0.540
     - 26.90
     - 1.332
     - 0.012
     - 0.023
     - 0.009
     - 1.289

The three clock columns are dynamic power, and with the leakage they add up
to the total. The clock network is the clock group of the power report (tree
buffers and clock gates). The register clock pins are the internal power of
the registers that stay on the free clocks, since no register output toggles
in the window. The last four columns split the leakage by Vt class.

The macros dominate. Their Liberty view charges 1.345 pJ on each clock edge
whether ``ce_in`` is high or not, so the ten macros draw 26.9 mW from their
free-running clock pins alone. This view is abstract and typical only, so the
macro figures are estimates and equal at both corners. The leakage of the
standard cells is 0.44 mW at SS and 0.043 mW at TT. At SS the RVT cells,
81.1% of the logic cells, leak 0.16 mW, and the other 18.9% leak 0.28 mW.
The sustained workload draws 100.46 mW at SS for comparison (sign-off run
r35).

The figures come from the idle-power script (``make idle-power``) on the
final database of run r34. The script writes a netlist from the database and
simulates it in Icarus with the cell models of the kit, renamed for each Vt
class, as the scan shift check does. Both resets are held for 16 ``clk``
cycles and released. ``FRAME_ROWS`` is set to 1 with ``UPDATE``, and one row
of 512 random beats is sent. The testbench checks that 512 quads and one
``out_eof`` come out, waits 100 cycles and then records a VCD of 512 ``clk``
cycles without a beat.

OpenROAD then takes each corner in its own session. It reads the cell Liberty
of the three Vt classes and the macro Liberty, the database, parasitics
extracted with the flow's RCX rules, the functional constraints with
propagated clocks and the VCD, and reports power. The leakage by Vt class is
the sum of the leakage of each instance, grouped by the suffix of its cell
name, and must add up to the reported total. The script fails when the VCD
annotates less than 98% of the pins. On r34's database it annotated 99.41%
(351,707 of 353,807 pins), and all 154 clock gates were closed in the window.
The annotation report of each corner lists the 2,100 pins left out, and every
one is a pin of a tree buffer on the output net of a clock gate, whose escaped
name the VCD reader does not match. They take the zero activity of the gate outputs by
propagation.

Timing views
============

The Liberty views are written with ``write_timing_model`` from the routed
block, one session a corner, without a port driver. ``make liberty-check``
holds each port group of the SS and FF views to the flat timing of the same
ports with a tolerance of 2 ps. It passed on the views of run r34, which are
the views committed with the block (run r35). The views carry no OCV derate, since the model is
written without one. The SoC timer therefore derates their clock-to-output
arcs but not their setup and hold arcs, which read about 5% of the path
optimistic (12 ps on the setup of ``in_valid`` at SS). The SoC must add this
margin at the block's ports or time the block flat.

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
     - Cells and share of SLVT, LVT and RVT over the block and by unit, and
       leakage by Vt class at SS and TT

Checks not run
==============

The layout of this block is signed off by the clean ``make signoff`` of run
r36 (r35, on the first clean build r34, gave the same figures). Beyond the
sign-off run, these are unchecked:

- The DRC deck runs on a sample of windows of the die that the sign-off
  command chooses (113 of 561 in run r35), not on the whole layout.
- The kit has no LVS deck, so the layout is traced to the cell pins only.
- The macro views are typical only, so their timing carries a 10% derate
  and their power is an estimate.
- The clock report gives ``aclk`` minus ``clk`` at SS and FF only; the TT
  figure above comes from the sign-off command's clock check, not from the
  project's own report.
