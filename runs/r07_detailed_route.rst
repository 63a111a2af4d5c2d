=================================
r07: detailed routing, unfinished
=================================

Detailed routing started on the global routes of r06 (``FLOW_VARIANT=scan``,
8 threads, 113,326 logic cells, 6,318 taps and ten macros). Its first
iteration took an hour of wall time and 33.9 GB at its peak, and left 26,069
markers, most of them on M2 and M3.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26069.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1310      0    172      0     87      0      2      0      1      0      0
   Metal Spacing       39    602      0   1321      0    313      0     69      0     17      0      1
   Recheck             41   5788      0   3199      0    509      0     50      0     18      0      2
   Short                0   2442     79    496     21    220      9     81      4     25      3      0
   eolKeepOut           0   7650      0    645      0    428      0     21      0      3      0      0
   [INFO DRT-0267] cpu time = 07:40:37, elapsed time = 01:01:11, memory = 31951.97 (MB), peak = 33884.19 (MB)

The second iteration ran at about ten minutes for each tenth of the design
and had brought the count down to 13,785 markers at 60%, so the route could
not end in the time left, and the run was stopped with the session. No routed
database was written.

.. code-block:: text

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 50% with 19176 violations.
       Completing 60% with 13785 violations.

Cause and next step
-------------------

The design is about twice the planned 50,000 cells, and the hold repair of
r05 and r06 added 18,290 buffers. The repair logs name scan inputs (SI) and
delay-line stages as the worst hold endpoints: a scan link is a short QN to SI
wire, and the delay-line stages hold inverted data, so no gate stands between
their flip-flops. Global routing shows no overflow (17% of
the resources in use), so the markers come from pin access in the dense rows
rather than from a lack of tracks: 7,650 of them are end-of-line keep-outs on
M2.

The next run should start detailed routing with all 15 cores as the only job
and expect about three hours. Before it, the hold buffers on the scan links
can be cut by a second stitch pass after the tree is built, which orders each
chain so that every link runs from a flip-flop to a neighbour clocked no
earlier.
