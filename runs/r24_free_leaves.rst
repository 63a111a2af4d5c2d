====================================================
r24: long leaves of the free registers, tree stage
====================================================

Cause
-----

The sign-off run of r23 failed ``clocks`` on 12 register clock pins over the 60 ps slew limit at TT (worst
69.7 ps), all on leaf nets of ``clk_regs``, the tree of the 150 registers that no gate serves. On r23's final
database the leaf buffers sit where the tree builder's H-tree put them, up to about 60 um from every register
they drive, for example:

.. code-block:: text

   clknet_4_7_0_clk_regs   driver clkbuf_4_7_0_clk_regs at (128.6, 90.9) um
                           eight registers at x 167.1 to 174.9 um, y 108.4 to 146.7 um
   clknet_4_4_0_clk_regs   driver at (119.6, 144.3) um, five registers near x 120 um,
                           u_line_ref.u_even/read_pending at (25.6, 119.5) um

On placement estimates at SS (clock wires on M5) the same pins were the worst of the free tree, from 106.7 ps to
130.0 ps, so the estimate of the tree stage ranks them as the routed wires do.

Fix
---

``flow/scripts/post_cts.tcl`` now works on the free tree's leaves ahead of the balance. A leaf whose registers
span more than 60 um of half perimeter is cut at the widest gap along its longer side, and the far part gets a
BUFx8 of its own at its centre, driven from the leaf's own input net, so that it keeps the leaf's depth. Then
every leaf buffer of the free tree whose registers and itself span more than 60 um moves to the centre of its
registers (the detailed placement at the end of the stage legalizes it). The balance then runs as before.

A first version cut each long leaf in halves by count: the leaf with the far ``read_pending`` register kept it
with two near ones, at 134 um. The widest gap puts that register on its own.

Results
-------

The stage was run in a scratch folder from this build's placed database, at 6 threads, and measured with
``scripts/clock_branches.tcl`` (placement parasitics), ``scripts/hold_buffers.tcl`` and a slew report of the
free tree's register clock pins at SS on placement estimates:

.. code-block:: text

                                        r23 tree stage (= r22 t8)   r24 (widest gap)
   leaves split, buffers moved          -                           7, 8
   worst free-tree clock-pin slew, SS   130.0 ps                    under 63.6 ps
   clk skew SS, FF                      65.3 ps, 47.1 ps            70.4 ps, 48.1 ps
   hold buffers after the tree          5,953                       6,192 (scan 613, scan+D 98, D 2,988,
                                                                    logic 2,167, macro 326)

The same tree was then taken through the route stage in the scratch folder at 14 threads (``do-route``): at
global route 7,856 hold buffers (scan 713, scan+D 113, D 3,586, logic 3,019, macro 425), against 7,414 in r23;
detailed route 0 markers (23,460 after iteration 0, about 50 min). The routed database before any ECO was
extracted as the ECO does (``flow/scripts/eco_extract.tcl``) and its register clock pins read at TT with the
typical libraries:

.. code-block:: text

   register clock pins at TT, routed, before the ECO     over 60 ps   worst
   r23 (5_3_fillcell.odb, the ECO's input SPEF)          13           68.7 ps  g_alt[2].u_line.u_odd/read_pending
   r23 final database (6_final.spef)                     12           69.7 ps  (sign-off read 12 and 69.7 ps)
   r24 (5_3_fillcell.odb)                                0            57.3 ps  u_quad_delay/g_stage[10].stage_data_in[82]

The same reading on r23's final database equals the sign-off check's, so this reading stands in for it until a
sign-off run is made; the ECO that follows changes no clock cell.

The worst slews of the free tree are now on the input pins of moved leaf buffers (up to 106.2 ps at SS on
``clkbuf_4_4_0_clk_regs/A``), whose parent net grew; the sign-off check reads register clock pins. The fix costs
239 hold buffers and 5 ps of skew at SS at the tree stage, and 442 at global route. No ECO or sign-off run was
made with it, and the views and records in main are still r23's.
