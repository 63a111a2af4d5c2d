================================================
r25: hold repair with the kit's delay cells
================================================

Cause
-----

Every hold buffer of runs r23 and r24 is a ``BUFx2``: the platform's dont-use list bars every fractional-drive
cell (``*xp*``), and with them the kit's delay cells ``HB1xp67`` to ``HB4xp67``. Most hold fixes need more delay
than one ``BUFx2`` gives at FF, so they take chains of them. From the kit's FF library (RVT, input slew 10 ps,
light load):

.. code-block:: text

   cell          area (um2)   rise delay at FF, first load points
   BUFx2           0.0729     about 13 to 19 ps
   HB1xp67         0.0583     about 12 to 16 ps
   HB4xp67         0.1021     about 34 to 45 ps

An ``HB4xp67`` gives about two and a half times the delay of a ``BUFx2`` for 1.4 times its area. The platform's
list dates from the first version of the kit in the flow, when cells of drive 1 and less had poor pin access.

Fix
---

``flow/scripts/hold_cells.tcl`` frees the four RVT delay cells for hold repair only. Setup repair runs first with
them barred, then hold repair with them freed, and they are barred again after it. The tree stage
(``flow/scripts/post_cts.tcl``) and the ECO (``flow/scripts/eco.tcl``) call it directly; the global-route stage
calls the flow's own ``repair_timing_helper``, which the new hook ``flow/scripts/pre_grt.tcl`` wraps. The RVT
flavour keeps the RVT share up. Commit 031dd76.

Trial
-----

The tree stage and the global route were run in a scratch folder from this build's placed database (the same
database as r23 and r24, by checksum) at 2 threads, beside another build, with the flow's own stages
(``do-cts``, ``do-5_1_grt``). Hold buffers by ``scripts/hold_buffers.tcl``, area of the logic cells (no macro,
tap, filler or decap) from the cells' outlines:

.. code-block:: text

                              r24 (BUFx2 only)                      r25 (delay cells for hold)
   after the tree             6,192  (scan 613, scan+D 98,          3,981  (scan 428, scan+D 55, D 2,019,
                                      D 2,988, logic 2,167,                 logic 1,376, macro 103)
                                      macro 326), 451.4 um2                 404.7 um2
   logic area, tree stage     14,965.1 um2                          14,918.4 um2
   after global route         7,856  (scan 713, scan+D 113,         4,620  (scan 487, scan+D 57, D 2,292,
                                      D 3,586, logic 3,019,                 logic 1,680, macro 104)
                                      macro 425)                            469.9 um2
   logic area, global route   not measured                          14,988.6 um2

Of the 3,981 buffers of the tree stage, 3,925 are ``HB4xp67`` and 56 ``BUFx2``; at global route 4,564 and 56.
The repair picks the longest delay cell, and ``BUFx2`` where a load needs more drive. The tree
itself is the same cell for cell: 1,641 ``BUFx8`` and 930 ``BUFx12`` in both. The router's pin access at the
start of the global route found an access point for every pin (546 unique cell patterns, no DRT-0073).

The count falls by 36% at the tree stage and 41% at global route, and the area of the hold buffers by 10%. On
r23's figures (15,058.9 um2 at global route, 15,149.2 um2 on the final database) the logic area at global route
is 70 um2 smaller. It does not reach the target of 15,000 um2 by itself.

A detailed route and a sign-off run of this flow are the clean build of release 1.1 (``runs/r26_release_1_1.rst``).
