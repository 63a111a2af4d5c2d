=========================================
r17: clock trim on the ECO's routed block
=========================================

Cause
-----

The full sign-off run r16 on the ECO database of r15 failed only ``clocks``. Its report and the databases of r10
and r15 give two causes, both from the ECO's move rule.

- The ECO moved registers for slew to another leaf whose nearest pin was near them, not its driver. Nine
  ``g_stage[3]`` registers of the quad delay went from a 13-flop leaf 43 to 50 um from its driver to an 18-flop leaf
  55 to 72 um from its driver, and eight ``g_stage[10]`` registers likewise to leaves of 16 and 17 flops. Those
  leaves gave 63 to 78 ps of clock-pin slew at TT.
- The ECO hung three ``read_pending`` registers on ``clknet_3_2_0_clk_regs``. That net feeds the clock buffers of
  six line-buffer macros along the macro row and two leaves, about 110 um from its BUFx12 driver. Its far end
  arrived 59 ps after the driver with 197 ps of slew at SS, so the two ``g_alt[0]`` registers saw 169 ps of slew
  at TT. The two ``u_line_ref`` registers below its leaves came 63 and 68 ps late at SS.

The extracted arrivals along that net (slow and fast corner, relative to the clk mean, before the trim):

.. code-block:: text

   clkbuf_3_2_0_clk_regs/A                                 (123,120) -64.5 / -39.0  slew 25.7
   clkbuf_3_2_0_clk_regs/Y                                 (124,120) -25.3 / -18.7  slew 45.2
   g_alt\[0\].u_line.u_even/read_pending$_SDFF_PN0_/CLK    (71,141) +26.2 / +32.6  slew 174.9
   u_line_ref.u_even/macro_clock_89373/A                   (23,155) +34.1 / +40.6  slew 197.3
   u_line_ref.u_odd/read_pending$_SDFF_PN0_/CLK            (32,139) +68.3 / +46.5  slew 34.6

Fix
---

``flow/scripts/trim.tcl`` is a stage after the ECO (``make trim``), and ``final`` takes its database. It changes
only registers whose clock-pin slew at SS is over 66 ps, about 60 ps at TT, or port registers more than 45 ps from
the mean at SS or FF.

- Such a register moves to a leaf of its own clock domain whose driver lies within 50 um, and nearer than its
  present driver, with at most 14 flops and 55 um of span after the move. A port register must then be predicted
  within 22 ps of the mean at both corners, and any other register within 15 ps of its present arrival.
- A register with no such leaf gets a BUFx4 beside it, fed from a net above the leaves of its domain. The
  prediction starts from the extracted arrival at that net's pin nearest the register. Registers of one source
  within 30 um share the buffer.
- The late registers that neither rule serves get a branch. A BUFx12 beside the driver of the long net is fed from
  the net above it, and a BUFx8 among the registers drives them.
- The tree builder's dummy loads do not count as loads, and a leaf left without loads is taken out with its dummy.

Setup and hold are repaired with margins of 5 and 10 ps on the extracted wires, with the changed nets estimated
from the placement.

In a new session the detailed router's pin access sees the routed wires. A trial that took out the wires of four
nets only and kept the rest stopped after ten minutes on a pin of an untouched net (DRT-1231). The trim therefore
takes out every signal wire and routes the block again from its guides, with new guides for the changed nets only.
A second round on the routed wires follows in the same session if setup or hold is below 1 ps.

.. code-block:: text

   trim: 12 registers moved to 4 leaves, 12 leaves of their own or branches, 4 buffers without loads taken out
   trim: after the clock edits, slow clk mean 538.3 ps, port registers worst -47.8 ps, 2 over 45 ps
   trim: after the clock edits, clock-pin slew at SS worst 64.8 ps, 0 pins over 66 ps
   [INFO RSZ-0032] Inserted 53 hold buffers.

Detailed routing of the whole block took 1 h 51 min at 14 threads (peak 41 GB), with 24,030 markers after the first
iteration and 0 after the seventh. The wires of every net then differ from the ECO's, and the extraction of the
routed copy showed a hold miss, so the second round ran.

.. code-block:: text

   trim: after the route, worst setup 15.8 ps, worst hold -2.9 ps
   trim: after the route, slow clk mean 538.9 ps, port registers worst -48.1 ps, 4 over 45 ps
   trim: after the route, clock-pin slew at SS worst 64.4 ps, 0 pins over 66 ps
   [INFO RSZ-0032] Inserted 22 hold buffers.

The second round routed only the changed nets, in the same session (1 h 27 min, markers 279 after the first
iteration and 0 after the sixth).

.. code-block:: text

   trim: after the second round, worst setup 15.8 ps, worst hold 4.1 ps
   trim: after the second round, slow clk mean 538.8 ps, port registers worst -48.0 ps, 4 over 45 ps
   trim: after the second round, fast clk mean 282.7 ps, port registers worst -27.3 ps, 0 over 45 ps
   trim: after the second round, clock-pin slew at SS worst 64.4 ps, 0 pins over 66 ps

Results
-------

The figures are the flow's own extraction of each database, which equalled sign-off's in run r12.

============================================  ===============  ===============
figure                                        r15 final        r17 final
============================================  ===============  ===============
worst setup                                   +14.8 ps         +15.8 ps
worst hold                                    +0.4 ps          +4.1 ps
port registers, worst offset at SS            +68.3 ps         -48.0 ps
port registers over 45 ps at SS               4                4
clock-pin slew at SS, worst                   174.9 ps         64.4 ps
clock-pin slew over 66 ps at SS               35               0
hold buffers added                            331              75
============================================  ===============  ===============

The four port registers between 45 and 50 ps at SS are early, among them two ``carry_stage2`` registers of the
accumulator at -48 ps, which the trim left as they were because no source near them clocks them later within its
window. They are inside the specification's 50 ps.

Not done
--------

- The trim repeats the reporting, legalizing, routing and extraction procedures of ``eco.tcl``. They stay apart
  because the ECO stage's key hashes its scripts, and a shared file would run the ECO again (2 h 45 min).
- The routing of the new branch and leaves was not predicted better than by the placement estimate. The figures
  above are from the routed wires.
