==============================================================
r33: ECO with clock moves and slew resizing on r32's database
==============================================================

What was run
------------

``make views vt-report`` in r32's build, which runs the ECO stage again from the route stage's database
(``5_3_fillcell.odb``) and the stages after it, at 14 threads. Three starts stopped early:

.. code-block:: text

   commit   stopped at                      message
   f6a4781  repair_design after the moves   [ERROR EST-0104] inconsistent parasitics state
   294ee7b  repair_timing -setup            [ERROR EST-0104] inconsistent parasitics state
   9117e76  detailed route, pin access      [ERROR DRT-0222] Pin clkbuf_4_5_0_clk_regs/Y is not visited by any guide

The edits made through odb after the placement estimate are not followed by the estimator, so the edits now
come before it (a trial session on the ECO input then ran the setup repair through). The clock moves had left
two tree buffers with no load, which the router refuses; they are now taken out. The fourth start, at commit
8e364f2 from 23:34, gave:

.. code-block:: text

   eco: before the ECO, slow worst setup -18.7 ps, worst hold -20.6 ps
   eco: port registers at most +78.4 ps from the mean at the slow corner, 8 late drivers
   eco: wire10354 moved from clknet_4_5_0_clk_regs to clknet_3_2_0_clk_regs, port registers up to +78.4 ps
   eco: clkbuf_4_5_0_clk_regs and clknet_4_5_0_clk_regs taken out, no load left
   eco: after the moves, slow port registers from -45.2 to +33.4 ps of the mean
   eco: after the moves, fast port registers from -25.5 to +33.0 ps of the mean
   eco: u_quad_delay/g_stage\[4\].data\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_R to SDFHx2_ASAP7_75t_R for slew
   eco: 0 pins over their slew limit after the resizing
   eco: after the clock and slew edits, fast worst setup 220.5 ps, worst hold -28.5 ps
   eco: 0 setup buffers and 323 hold buffers added, 2 cells resized
   eco: 653 nets changed, wires of all 100630 routed nets taken out

The arrivals after the moves keep the extracted wires of the edited clock nets without the moved pins, so they
are estimates.

Result
------

The route from the guides ended with 0 markers; after the ECO +2.2 ps setup at SS and +5.2 ps hold at FF, and the
vt stage swapped one cell (+6.9 ps at SS). ``signoff run --record`` on the final database, with r33's views copied
to ``views/``:

.. code-block:: text

   SIGNOFF FAIL sucrose_mfnr (not signed off): 28 passed; failed: clocks
   fail port_skew/func/SS/clk: 0.054996 ns (at most 0.05), u_line_ref.u_even/read_pending$_SDFF_PN0_/CLK at 0.6364,
        mean 0.5814; 2 of 989 port registers over
   figures: setup_slack_ns=0.006858 hold_slack_ns=0.006201 power_mw=100.46 cell_area_um2=15045 die_area_um2=52488

``crossings``, ``electrical``, ``slack`` (36 of 36) and ``rebuilt`` (5 of 5) pass. Own checks: four-state, scan
shift (8 chains), Vt mix (0.4% SLVT, 81.1% RVT), clock report, Liberty check (SS and FF within 2.0 ps) and LEF
check (396 pins) pass. Hold buffers 5,458.

.. code-block:: text

   clock corner registers      mean       min       max      skew  insertion
   clk   slow       15651     581.4     530.1     640.7     110.6      581.4
   clk   fast       15651     307.1     284.5     351.0      66.5      307.1

The two ``read_pending`` registers of ``u_line_ref`` moved from +78.0 to +55.0 ps, while the ECO's own timing read
+33.4 ps at most: its arrivals after the moves kept the extracted wires of the edited clock nets without the moved
pins, so the estimate fell 20 ps short. A further move for that branch, judged on a fresh extraction, was not run.
