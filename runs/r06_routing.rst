======================
r06: routing with scan
======================

Global routing, its timing repair, detailed routing, fill and the final report ran on the clock tree of r05
(``FLOW_VARIANT=scan``, 8 threads). Signals route on M2 to M7 and the clock from M4 up.

Global route
------------

Global routing left no overflow on any layer.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              933767        324421           34.74%             0 /  0 /  0
   M3             1276339        384222           30.10%             0 /  0 /  0
   M4              984200        195478           19.86%             0 /  0 /  0
   M5             1069367         56365            5.27%             0 /  0 /  0
   M6              811453         47428            5.84%             0 /  0 /  0
   M7              816166           552            0.07%             0 /  0 /  0
   Total          5891292       1008466           17.12%             0 /  0 /  0

With the parasitics of the global routes, setup at SS read 57 ps worse than after the tree, on the same column sums
of the local means. The repair recovered it by sizing (260 cells, mostly to a lower threshold voltage) and 29
buffers, and then closed hold with 1,562 more buffers.

.. code-block:: text

   [INFO RSZ-0094] Found 116 endpoints with setup violations.
       final |       3 |     260 |       29 |      3 |    17 |    +0.0% |    0.518 |   -38365.9 |        0.0 |      0 |
   [INFO RSZ-0046] Found 1327 endpoints with hold violations.
       final |       0 |    1562 |            0 |    +0.4% |  10.005 |   0.000 | u_line_tag.g_stage[0].data[8]$_DFF_P_/SI
   [INFO ANT-0002] Found 0 net violations.

The ASAP7 technology LEF has no antenna rules, so the antenna repair found nothing to do.
