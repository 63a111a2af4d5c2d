==================================
r09: clock tree with macro lead
==================================

The flow was rebuilt from synthesis on a new machine (``FLOW_VARIANT=scan``, 14 threads, commit e1e8cd7). Synthesis,
floorplan, placement and scan match r01 to r04: 57% utilization after scan, eight chains of up to 2,236 flops. The
clock-tree hook now also moves each macro's clock buffer up the register tree while that clocks the macro earlier.

Macro clock arrival
-------------------

With the buffer beside a register leaf, as in r05, every macro is clocked after the mean register arrival. The
line-buffer macros sit at the far end of long clock wires and come 21 to 53 ps late at FF. That lateness adds to
the 50 ps hold time of each macro input and explains much of the hold repair of r05.

.. code-block:: text

   post_cts: g_alt\[0\].u_line.u_even/macro_clock_09365 on clknet_3_2_0_clk_regs, lead over the clk mean (ps): slow -70.06260919489569 fast -47.88993203214994
   post_cts: u_line_ref.u_even/macro_clock_89373 on clknet_3_2_0_clk_regs, lead over the clk mean (ps): slow -76.68456218084805 fast -53.47316035626301
   post_cts: u_distance_buffer/u_even/macro_clock_69371 driven from clknet_0_clk_regs, lead over the clk mean (ps): slow 89.86908433704536 fast 51.74835608476246

A first version of the hook climbed to the tree's root for every macro and made the line-buffer macros later still,
because the wire from a higher tree net to the macro row grows faster than the buffer stages that it skips. That
run was stopped in its repair. The hook now takes a move back unless the macro is clocked earlier at both corners.
Only the two distance-buffer macros, next to the first tree level, gained a lead (52 ps at FF). The line-buffer
macros stayed on the net beside their register leaf.

==========================  ===========  ===========
macro                       lead SS (ps) lead FF (ps)
==========================  ===========  ===========
line buffers, reference     -88          -57
line buffers, alternate 0   -81, -77     -52, -48
line buffers, alternate 1   -63, -62     -36, -35
line buffers, alternate 2   -50, -50     -25, -26
distance buffer             +90, +90     +52, +52
==========================  ===========  ===========

Balance and repair
------------------

.. code-block:: text

   post_cts: aclk - clk mean arrival before delay (ps): slow -316.5995928479603 fast -166.35519966986675
   post_cts: 11 BUFx8_ASAP7_75t_R added after clkbuf_0_aclk
   post_cts: aclk - clk mean arrival after delay (ps): slow 6.7827425680573015 fast 4.132091328949684
   [INFO RSZ-0046] Found 8221 endpoints with hold violations.
       final |       0 |   16791 |            0 |    +4.5% | -101.054 | -3865.956 | g_alt[2].u_line.quad_row0[12]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

==============================  ======  ======
figure                          r05     r09
==============================  ======  ======
clk mean arrival SS (ps)        564.8   582.1
clk mean arrival FF (ps)        321.0   303.8
aclk - clk SS (ps)              +13.8   +6.8
aclk - clk FF (ps)              +9.0    +4.1
hold buffers after the tree     16,728  16,791
worst setup after repair (ps)   +1      +0.4
==============================  ======  ======

The hold buffers did not fall, since the eight line-buffer macros (1,104 of the 1,252 macro input pins) kept
their lateness. A lead for them needs a clock branch of its own that reaches the macro row early, such as a
buffer placed at a first-level tree net with a stronger cell driving the long wire. That was not tried in this run.
