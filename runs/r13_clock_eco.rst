===========================================================
r13: clock arrivals of r11, and the ECO on the routed block
===========================================================

Register arrivals
-----------------

``scripts/clock_branches.tcl`` groups the clk registers of the routed database of r10 (sign-off run r11) by the
clock gate above them, by tree depth, by a third of the die in each direction and by the fanout of their leaf net.
Times are midway between early and late arrival at SS with extracted wires, as the port budgets count them, and are
given against the mean of 537.0 ps.

.. code-block:: text

   group                                                    registers     mean      min      max
   branch free                                                   150    +29.0    +13.9    +58.8
   branch u_config_shadow.g_knot[].u_gate                        528    +48.8    +22.1    +88.8
   branch u_config_shadow.u_scalar_gate                           31    +64.4    +62.2    +66.9
   branch u_distance/g_gate[].u_gate                            1746    -43.2    -75.9    +31.9
   branch u_distance_buffer/u_slot_column_gate                    27   +130.7   +129.8   +131.2
   branch u_distance_tag.g_stage[].u_gate                        136    +97.9    +67.7   +143.8
   branch u_ingress/u_beat_gate                                  245    -57.7    -79.9    -40.4
   branch u_ingress/u_input_gate                                 216    -69.3    -86.5    -48.2
   branch u_line_tag.g_stage[].u_gate                             42   +119.0   +117.3   +120.2
   branch u_quad_delay/g_stage[].u_gate                         3264    -23.1    -65.6    +47.9
   branch u_window_ref/u_state_gate                              434    +54.0    +49.6    +60.1
   depth 9                                                       461    -63.1    -86.5    -40.4
   depth 10                                                     4473    -45.7    -75.9     -3.7
   depth 11                                                     6625     +5.2    -48.0    +79.9
   depth 12                                                     2215    +24.0    -52.5    +69.8
   depth 13                                                     1144    +67.1     +9.5   +109.9
   depth 14                                                      600    +88.6    +13.9   +133.5
   depth 15                                                      129   +117.8    +94.2   +143.8
   leaf fanout 1-8                                              3368     -6.2    -86.5   +154.9
   leaf fanout 9-16                                            10574     +1.8    -75.4   +143.8
   region middle centre                                         2203    +35.6    -86.5   +154.9
   region middle east                                           1642    -34.3    -75.9    +33.9
   region south west                                            1853    +20.2    -64.6    +88.8

Of the 59 branches, the table keeps the port branches and the extremes. The spread follows the gates, not the
regions or the leaf fanout. Every branch is tight inside (most within 10 ps), but the branches sit anywhere from
69 ps early to 131 ps late, and the arrival grows with the depth, about 30 ps a level. The tree builder balanced
each gated branch against the others with chains of delay buffers above the gates, one buffer step at a time, and
left branches of different depth a buffer or more apart. The region columns only mirror where those branches lie.

The port registers are three such branches. The 528 knot registers and the 31 scalar registers of the frame set
come 22 to 89 ps late, behind two levels of buffers below their gates and up to three delay buffers above them.
The 216 input registers of the ingress come 48 to 86 ps early, behind the shallowest gate of the tree. The eight
clock pins over the slew limit, and about a hundred near it, are leaves whose wire runs 40 to 75 um to registers
beside the macros.

The 988 clk registers on port paths, by group, with the port that reaches them (from the port registers that the
sign-off timing of r11 lists):

================================================  =========  ======================================
registers                                         count      port
================================================  =========  ======================================
frame-set knots (``u_config_shadow``)             528        ``rst_n`` with ``aresetn``
frame rows, ramp start and slope                  31         ``rst_n`` with ``aresetn``
pixel input registers (``u_ingress``)             216        ``in_*``
row, column and frame state of the ingress        about 50   ``rst_n``, ``in_*``
valid and state bits of the pipeline              about 110  ``rst_n``
output registers (``u_normalize``)                51         ``out_*``
================================================  =========  ======================================

The joint power-on reset ``~rst_n & ~aresetn`` reaches 559 registers and 34 gate enables without a register
between, so a boundary register for it would take more than half of the port registers off the port paths. That
RTL change was not made in this run.

ECO
---

``flow/scripts/eco.tcl`` is now the ``eco`` stage between ``route`` and ``final``. It reads the routed database
with its extracted parasitics and plans the clock edits in ``flow/scripts/eco_clock.tcl`` on those arrivals:

- a late gated branch with four or more port registers loses the buffers below its gate while the gate drives at
  most 24 sinks, and takes its clock from above the delay buffer that drives the gate if it is still more than
  25 ps late. The enable of the gate is timed at the gate, so the first edit leaves its budget as it is,
- an early gated branch gets delay buffers ahead of its gate, one for each 32 ps,
- registers whose clock-pin slew exceeds 62 ps at SS, and port registers more than 40 ps late outside those
  branches, get a leaf buffer of their own beside them, driven from the net above their old leaf.

Setup and hold are then repaired with margins of 5 and 8 ps on the same extraction. A detailed route in a new
session takes every net from its guides, so the edits are followed by a full global and detailed route with the
flow's own settings.

A first trial of the same edits destroyed the wires of the 76 changed nets only and kept the rest. Detailed
routing then assigned tracks to all 443,303 vertical and 310,378 horizontal guide pieces, as for a new route, with
the old wires still in place. Its first iteration reported 962,415 markers at 30% of the die and had reached 41 GB
of memory, and it was stopped.

.. code-block:: text

   eco_clock: 1609 registers on port paths, clk mean 537.0 ps slow, 281.5 ps fast
   eco_clock: gate u_config_shadow.g_knot\[5\].u_gate.u_icg, 16 port registers, 3 buffers to take out, clocked from delaynet_61_clk, 33.8 ps predicted
   eco_clock: gate u_ingress/u_input_gate.u_icg, 216 port registers at -69.3 ps, 2 delay buffers
   eco_clock: 61 buffers taken out, 17 gates clocked earlier, 1 gates delayed, 15 leaves split
   [INFO RSZ-0046] Found 809 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1200 hold buffers.

The delayed ingress branch brought most of the new hold misses, on the pixel inputs (-35 ps at first) and on the
scan links into it.

The full route took 1 h 55 min at 14 threads, with a peak of 43 GB, since the session also holds the timer and
the extraction. Detailed routing went from 23,247 markers after the first iteration to 2,241, 1,195, 27 and 0.

.. code-block:: text

   eco: after the ECO, worst setup 5.2 ps, worst hold -7.6 ps
   eco: after the ECO, slow clk mean 539.1 ps, port registers worst +77.8 ps, 12 over 45 ps
   eco: after the ECO, fast clk mean 283.1 ps, port registers worst +52.4 ps, 6 over 45 ps

Results
-------

``scripts/clock_branches.tcl`` on the final database of the ECO:

.. code-block:: text

   clock_branches: clk mean 539.1 ps at SS, 15651 registers
   branch free                                                   150    +30.7    +12.0    +77.8
   branch u_config_shadow.g_knot[].u_gate                        528    +16.1     -3.7    +33.0
   branch u_config_shadow.u_scalar_gate                           31    +25.3    +22.9    +27.7
   branch u_ingress/u_input_gate                                 216     -4.6    -20.9    +14.7

=========================================  ==============  ===============
figure                                     r11             r13
=========================================  ==============  ===============
worst setup, SS                            +19.2 ps        +5.2 ps
worst hold                                 -6.8 ps (SS)    -7.6 ps (FF)
port registers over 45 ps, SS              518             12
port registers over 45 ps, FF              2               6
worst port register, SS                    +88.8 ps        +77.8 ps
worst port register, FF                    -45.8 ps        +52.4 ps
knot registers, SS                         +22 to +89 ps   -4 to +33 ps
pixel input registers, SS                  -86 to -48 ps   -21 to +15 ps
clock buffers taken out                                    61
hold buffers added                                         1,197
=========================================  ==============  ===============

The branch edits worked as planned: the knots, the scalars and the pixel inputs now lie within 33 ps of the mean.
The leaf moves did not. The new leaf buffers of the far ``read_pending`` and ``history_valid`` flops take their
clock from the long net above the old leaf, and that net's wire to them, with a BUFx12 at its end, clocks them
about 20 ps later than before (+75 to +78 ps at SS, +50 to +52 at FF). The same flops carry the worst hold miss,
-7.6 ps at FF on the scan input of ``g_alt[1].u_line.u_odd/read_pending``, because their capture moved late after
the repair had run. Setup lost 14 ps to the 1,197 hold buffers and the new routes.

Sign-off of the ECO database
----------------------------

``signoff run`` with every check ran on the final database, GDS and netlist that ``make final`` built from the ECO
(``--record``, 14 jobs). Its figures are not recorded in ``runs/signoff.csv``, since this database is not the
final one (see below).

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 549 s
         fail gds/wires: 26 wires, vias or pins of the database are missing from the GDS: on M2 at 190.374 6.597 um, ...
   FAIL  drc          2 of 8 items passed, 1244 s
         fail rule/V1.M2.EN.2: 32195 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none
         fail rule/M3.S.6: 1391 of 'Min. corner-to-corner spacing between two M3 : 20nm' ... stock blocks have none
   OPEN  slack        32 of 36 items passed, 567 s
         fail hold/func/SS: -0.000956 ns (at least 0), rst_n to g_alt[2].u_mean/stage_valid[1]$_SDFF_PN0_/D; 1 of 33706 endpoints miss
         fail hold/func/FF: -0.00757 ns (at least 0), g_alt[1].u_line.history_column[0][25]$_DFF_P_/QN to g_alt[1].u_line.u_odd/read_pending$_SDFF_PN0_/SI; 7 of 33706 endpoints miss
   OPEN  clocks       11 of 16 items passed, 1397 s
         fail port_skew/func/SS/clk: 0.077755 ns (at most 0.05), g_alt[0].u_line.history_valid[2]$_SDFFE_PN0P_/CLK at 0.6168, mean 0.5391; 9 of 988 port registers over
         fail slew/func/TT: 63.422 ps (at most 60), u_config_shadow.g_knot[31].knot[15]$_SDFF_PP0_/CLK; 32 of 16236 pins over
         fail port_skew/func/TT/clk: 0.06285 ns (at most 0.05), ...; 6 of 988 port registers over
         fail port_skew/func/FF/clk: 0.052396 ns (at most 0.05), ...; 6 of 988 port registers over

The rule and GDS failures are the ECO's own. The script wrote its database after the final extraction, and
``extract_parasitics`` rewrites every wire of the database in its own form. A DEF of the r10 route written before
and after an extraction in one session shows it: 131 MB before and 79 MB after, with the M2 segments and patches of
each net gone (``_0000_`` keeps only its vias and one M3 segment). The GDS of the ECO therefore lacks those shapes.
``eco.tcl`` now writes the database ahead of the extraction, which was not run again.

The knot registers that now hang on their gates directly see 63 ps of slew at TT on 32 clock pins, since an
ICGx2 drives 16 flops and their wire. The gate needs a larger size when its buffers are taken out.

For these reasons the final database stays that of r10, signed off in r11, and ``make final`` does not take the ECO.
``make eco`` builds it on its own as ``5_4_eco.odb``.

Not done
--------

The ECO repairs hold before its full reroute, so the miss that the reroute and the moved leaves make is not seen
until the final extraction. A second round in the same session, after the full route, would edit and repair on the
new extraction and could route only the changed nets, if the router keeps its state between two calls in one
session. That was not tried. The
leaf moves need the new buffer placed where the parent net's wire ends, or the old leaf kept and sized up, and their
arrival checked before the route. Neither was run: each full route takes two hours.

The hold buffers were not recounted by class, and the scan chains were not re-ordered by clock arrival, so the
18,933 buffers of r10 are now 20,130. In r10 about 11,000 of them were on scan links.
