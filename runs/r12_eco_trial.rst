===========================
r12: timing ECO, unfinished
===========================

``flow/scripts/eco.tcl`` repairs timing on the routed database of r10 (``5_3_fillcell.odb``) with parasitics
extracted from its wires, and routes the touched nets again. It was run once by hand, with the same settings that
``make eco`` now passes, after the sign-off run r11.

Its extraction gave exactly the sign-off figures, so the flow's extraction can judge the repair.

.. code-block:: text

   eco: before repair, worst setup 19.2 ps, worst hold -6.8 ps
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 90 endpoints with hold violations.
       final |       0 |      21 |            0 |    +0.0% |   5.000 |   0.000 | u_distance_buffer/residual_stage3[18]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 21 hold buffers.
   eco: 554 nets routed again

Twenty-one hold buffers bring every endpoint to a 5 ps margin. Legalizing them moved neighbours, so 554 nets lost
their wires. The first attempt stopped at detailed routing, whose layer options are no longer accepted
(``DRT-0509``); the layers now come from the global-route settings. The second attempt reached the first
iteration of detailed routing, which ran at about four minutes for each tenth of the die, and it was stopped
unfinished with the session. No repaired database was written, and ``make eco`` is not yet part of the ``final``
stage.

Detailed routing after an ECO visits the whole die, so it costs about as much as the first iteration of r10. Fewer
moved cells would help: legalizing with every other cell locked would keep the touched nets to those of the 21
buffers.
