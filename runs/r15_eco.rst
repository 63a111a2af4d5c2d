=====================================================
r15: the ECO on the routed block, taken into ``final``
=====================================================

Cause
-----

Run r13 traced the clock spread of the r10 route to the gated branches (see its table) and showed what its ECO
left open:

- the split leaves of the ``read_pending`` and ``history_valid`` flops hung new buffers on the long net above the old
  leaf and clocked those flops about 20 ps later, not earlier (+78 ps at SS),
- the knot gates that lost their buffers drove 16 flops from an ICGx2, 63 ps of clock-pin slew at TT,
- hold was repaired before the full reroute only, so the reroute and the moved leaves left -7.6 ps at FF,
- the database was written after an extraction, which rewrites the wires (``drc`` and ``lvs`` failed).

Fix
---

``flow/scripts/eco_clock.tcl`` keeps the branch edits of r13 (buffers taken out below the late frame-set gates,
those gates clocked from above their delay buffer, two delay buffers ahead of the pixel-input gate) and changes the
rest:

- a gate that drives more than 8 sinks after its buffers come out takes ICGx4 (up to 16) or ICGx5,
- leaves are no longer split. A port register more than 38 ps from the mean at SS or FF, outside the edited
  branches, or a register whose clock-pin slew exceeds 62 ps at SS, takes its clock from another net of its own
  clock domain (the same gate, or the free tree) within 35 um: for a port register a net whose predicted arrival
  lies within 25 ps of the mean at both corners, for a slew one at the same arrival within 15 ps but nearer. The
  prediction adds 0.25 ps per um (0.15 at FF) to the arrival of the net's nearest pin. A leaf net takes at most
  20 flops, and a net of the tree above the leaves at most three more,
- a register with no such net near keeps its leaf, and the leaf is sized up to BUFx16f,
- a leaf that the moves leave without loads is taken out (the first attempt stopped in detailed routing on such a
  net, DRT-0222), and the edits stop before routing if they leave any net with one pin.

``flow/scripts/eco.tcl`` then:

- estimates the changed nets from the placement and keeps the extracted parasitics of all others
  (``spef_drop_nets.py`` leaves the changed nets out of the SPEF),
- repairs setup with a 5 ps margin and hold with 10 ps, and routes the block again in full,
- writes the routed database, and extracts a copy of it in a session of its own
  (``eco_extract.tcl``), so that the session's own wires stay as routed,
- repairs once more on those wires if setup or hold is within 3 ps, routing only the changed nets in the same
  session, and writes ``5_4_eco.odb``.

``make eco-plan`` runs the edits alone and reports their predicted arrivals. ``make final`` now takes
``5_4_eco.odb`` as the route stage's database.

Plan
----

``make eco-plan`` on the r10 route, with the changed nets estimated from the placement:

.. code-block:: text

   eco: before the ECO, worst setup 19.2 ps, worst hold -6.8 ps
   eco: before the ECO, slow clk mean 537.0 ps, port registers worst +88.8 ps, 518 over 45 ps
   eco: before the ECO, fast clk mean 281.5 ps, port registers worst -45.8 ps, 2 over 45 ps
   eco: before the ECO, clock-pin slew at SS worst 76.5 ps, 106 pins over 60 ps
   eco_clock: 61 buffers taken out, 17 gates clocked earlier, 19 gates sized up, 1 gates delayed, 69 registers moved to 24 nets, 1 buffers without loads taken out, 9 leaves sized up
   eco: after the clock edits, worst setup 17.0 ps, worst hold -30.7 ps
   eco: after the clock edits, slow clk mean 534.7 ps, port registers worst -42.0 ps, 0 over 45 ps
   eco: after the clock edits, fast clk mean 280.3 ps, port registers worst +24.9 ps, 0 over 45 ps
   eco: after the clock edits, clock-pin slew at SS worst 62.0 ps, 5 pins over 60 ps

The free-tree port registers that r13 split (``history_valid``, ``stage_valid``, ``read_pending`` of the line
buffers) now hang on nearby nets one or two levels up the free tree, predicted within 21 ps of the mean. The two
carry registers of ``u_accumulate`` at -42 ps found no net in reach and stay.

ECO
---

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 1674 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 262 hold buffers.

The repair met hold with its 10 ps margin everywhere on the extraction and the estimates. The block was then routed
again in full (detailed routing 23,749 markers after the first iteration, then 2,221, 1,134, 26, 2 and none).
The copy of the routed database, extracted apart, gave:

.. code-block:: text

   eco: after the route, worst setup 14.8 ps, worst hold -27.4 ps
   eco: after the route, slow clk mean 538.4 ps, port registers worst +68.3 ps, 4 over 45 ps
   eco: after the route, fast clk mean 282.4 ps, port registers worst +46.5 ps, 1 over 45 ps
   eco: after the route, clock-pin slew at SS worst 174.5 ps, 63 pins over 60 ps

The routed wires differ from the plan's estimates on the nets that took moved registers. A session on the slow
corner alone (the routed copy and its SPEF) lists every clock net with a pin over 60 ps at SS:

.. code-block:: text

   slew 174.5 g_alt[0].u_line.u_even/read_pending/CLK net clknet_3_2_0_clk_regs driver BUFx12 sinks 11 dist 72.7 um arr 599.8
   slew 92.5 u_quad_delay/g_stage[3].data[0]/CLK net clknet_4_13__leaf_u_quad_delay/g_stage[3].stage_clk driver BUFx8 sinks 18 dist 60.4 um
   slew 69.5 u_quad_delay/g_stage[10].stage_data_in[15]/CLK net clknet_4_5__leaf_u_quad_delay/g_stage[9].stage_clk driver BUFx8 sinks 16 dist 38.5 um
   slew 63.1 u_reciprocal/valid_stage[4]/CLK net clknet_4_11_0_clk_regs driver BUFx16f sinks 8 dist 93.1 um

Two faults of the move rule show here:

- the ``read_pending`` flop of ``g_alt[0]`` went to a net of the free tree one level above the leaves, predicted
  +7.7 ps from a pin 14.6 um away, but the router joined it 72.7 um from the driver. It arrives 61 ps after the mean
  with 174.5 ps of slew, and that net also drives two level-4 buffers,
- the registers moved for slew went onto other BUFx8 leaves of their gate, which then drove 16 to 18 flops over up to
  60 um. The placement estimate gave those nets at most 62 ps; the routed wires on M2 and M3 give up to 92.5 ps.

The hold misses after the route are at FF (the slow corner alone meets hold by 2.2 ps); the second round took them.

Second round
------------

.. code-block:: text

   [INFO RSZ-0046] Found 655 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 69 hold buffers.
   eco: round 2, 1414 nets routed again

The detailed router, called again in the same session, kept the wires of the other nets: its first iteration
found no marker in the first fifth of the die and 3,044 at its end, where a full route had 23,749. It still visits
the whole die in its first iterations: 3,044, 144 and then none, 1 h 14 min at 14 threads in all (the full route
took about 1 h 45 min). The extracted copy of the final ECO database gave:

.. code-block:: text

   eco: after the ECO, worst setup 14.8 ps, worst hold 0.4 ps
   eco: after the ECO, slow clk mean 538.4 ps, port registers worst +68.3 ps, 4 over 45 ps
   eco: after the ECO, fast clk mean 282.5 ps, port registers worst +46.5 ps, 1 over 45 ps
   eco: after the ECO, clock-pin slew at SS worst 174.9 ps, 61 pins over 60 ps

=========================================  ==============  ===============  ===============
figure (flow extraction)                   r11             r13              r15
=========================================  ==============  ===============  ===============
worst setup                                +19.2 ps        +5.2 ps          +14.8 ps
worst hold                                 -6.8 ps         -7.6 ps          +0.4 ps
port registers over 45 ps, SS              518             12               4
worst port register, SS                    +88.8 ps        +77.8 ps         +68.3 ps
clock-pin slew at SS, pins over 60 ps      106             not counted      61
worst clock-pin slew at SS                 76.5 ps         not counted      174.9 ps
hold buffers added                                         1,197            331
=========================================  ==============  ===============  ===============

Hold now meets on this extraction, with 331 hold buffers instead of r13's 1,197. The moved registers that failed
stay as the route left them.

Next
----

- Registers moved for slew should stay on their leaf, and the leaf be sized up: moving them loaded other leaves
  to 16 to 18 flops.
- A port register should move only to a leaf net whose pins lie around it, not to a net of the tree above, whose
  route the router chooses from the driver.
- The plan's estimates of clock nets are optimistic against the routed wires on M2 and M3: the 62 ps at most that
  the plan gave became 92.5 ps.
- The cause of most port registers is the reset: ``~rst_n & ~aresetn`` reaches 559 frame-set registers, and
  ``rst_n`` reaches the valid and ``read_pending`` flops that this ECO moved. A boundary register on the resets
  would take them off the port paths (see r13).
