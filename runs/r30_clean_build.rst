==================================================================
r30: clean make signoff of 2bc7d81 (gated leaves moved, hold buffers sized)
==================================================================

What was run
------------

A fresh clone of commit 2bc7d81 (the two changes of run r29 on top of 12b7efd), ``make signoff`` at 14 threads
with an empty ``build/`` and ``HOME``. Synthesis to the tree stage ran from 08:03 to 08:24. The first detailed
route was killed by the kernel at 09:10 (signal 9, 27 GB): the script started it once r28's ECO had ended, so it
ran beside r28's sign-off run. ``make signoff`` was started again at 09:28 from the
route stage and ended at 11:22. The figures below are of that second start.

Figures
-------

.. code-block:: text

   stage                     r30                                   r28 (12b7efd)
   tree stage                7 leaves split, 35 moved; 4,008 hold   33 split, 16 moved; 4,342 hold
   global route              513 hold buffers more (4,521)          567 more (4,909)
   ECO input                 setup -2.9 ps SS, hold -3.9 ps FF      -17.3 ps, -2.5 ps
   hold sizing (ECO)         4,234 of 4,423 HB4xp67 made smaller    not in the flow
                             (3,227 HB1xp67, 592 HB2xp67, 415 HB3xp67)
   ECO repair                449 hold misses, 450 hold buffers      221 misses, 217 buffers
   after the ECO             setup -6.2 ps SS, hold +6.8 ps FF      +11.3 ps, +7.8 ps
   vt stage                  3 cells swapped, setup +2.7 ps SS      none swapped
   hold buffers, final       4,971 (sum of the stages' counts)      5,126
   cell_area_um2             14,858                                 15,045
   power_mw (workload, SS)   99.938                                 100.09
   clk skew SS / FF          107.9 / 65.6 ps                        98.5 / 62.6 ps
   aclk - clk SS / FF        -6.7 / -1.5 ps                         +1.4 / +4.0 ps

The clk skew on extracted wires (clock report) is worse than r28's although the fresh global routes of r29 read
71.8 ps at SS and 44.6 ps at FF: routing and extraction added 36 ps at SS, against 30 ps in r27.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL sucrose_mfnr (not signed off): 27 passed; failed: slack, rebuilt
   fail hold/func/SS: -0.007813 ns, scan_in[2] to g_alt[1].u_line.history_quad[0][18]$_DFF_P_/SI; 1 of 33706 endpoints miss
   fail hold/func/TT: -0.0037 ns, scan_in[2] to g_alt[1].u_line.history_quad[0][18]$_DFF_P_/SI; 3 of 33706 endpoints miss
   fail hold/func/FF: -0.006405 ns, in_ref[0] to u_ingress/input_ref[0]$_DFF_P_/D; 40 of 33706 endpoints miss
   (the same in mode shift)

``rebuilt`` failed because the clone's views were r27's. ``clocks`` passed 16 of 16, and every own check passed
(four-state, scan shift, Vt mix, clock report, Liberty check, LEF check).

Cause of the hold misses, from the report and the sizing procedure: every failing path starts at an input port
and runs through a hold buffer that the sizing made smaller, while the ECO's own timing read +6.8 ps at FF. The
sizing checks the slack at the buffer's driver only when the driver is a cell, not a port, and the flow's timing
of port-driven nets differs from sign-off's by more than the margin. The hold misses at SS and TT, which the flow
does not time, come from the same kind of path. Not proven beyond this reading; no timing of the port paths was
run on the flow's side after the failure.

Outcome
-------

Both changes were taken out of main (dd423d4), so main's flow is again that of 12b7efd, whose clean build r28
passed. The gated-leaf move was not built without the sizing, so it is not known whether it alone passes sign-off;
on this build it did not improve the skew on extracted wires. Next steps for the sizing: leave hold buffers driven
from ports unsized, or time port paths as sign-off does; then build again from RTL.
