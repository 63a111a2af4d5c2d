===============================
r10: routing to the final GDS
===============================

Global routing, its repair, detailed routing, fill, the final report and the GDS merge ran on the clock tree of r09
(``FLOW_VARIANT=scan``, 14 threads, commit aa36572).

Global route and repair
-----------------------

Global routing left no overflow. With its parasitics, the repair met setup at SS and closed hold at FF to the
10 ps margin with 2,142 more buffers, so the design carries 18,933 hold buffers in all.

.. code-block:: text

   [INFO RSZ-0094] Found 69 endpoints with setup violations.
       final |       1 |     248 |       12 |      1 |    18 |    +0.0% |    0.024 |   -38367.7 |        0.0 |      0 |
   [INFO RSZ-0046] Found 1734 endpoints with hold violations.
       final |       0 |    2142 |            0 |    +0.5% |  10.000 |   0.000 | u_ingress/input_alt[46]$_DFF_P_/SI

Each hold buffer was followed through the buffers after it to the pins that it finally feeds. Scan links dominate,
and the macro inputs take fewer than expected.

=======================================  =======
pins fed                                 buffers
=======================================  =======
scan inputs (SI) only                    6,141
SI and data inputs of flip-flops         3,356
SI and logic                             1,434
logic                                    4,761
data inputs (D) only                     2,320
macro inputs                             854
other                                    67
total                                    18,933
=======================================  =======

Detailed route
--------------

Before detailed routing, the global routes are made again with adjustments of 0.50 on M2 and 0.40 on M3
(``pre_drt.tcl``). The demand on M2 fell from 325,769 to 262,484 with no overflow.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23382.
   [INFO DRT-0267] cpu time = 06:59:22, elapsed time = 00:32:11, memory = 32531.17 (MB), peak = 35376.71 (MB)
   [INFO DRT-0199]   Number of violations = 2152.
   [INFO DRT-0199]   Number of violations = 1173.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 20:12:44, elapsed time = 01:33:51, memory = 32524.65 (MB), peak = 37885.24 (MB)

=============================  =============  =============
figure                         r07            r10
=============================  =============  =============
threads                        8              14
markers after iteration 0      26,069         23,382
M2 end-of-line keep-outs       7,650          6,276
markers after iteration 1      (stopped)      2,152
final markers                  (stopped)      0
detailed route time            over 2 h       1 h 34 min
peak memory                    33.9 GB        37.9 GB
=============================  =============  =============

The final database has 113,980 logic cells (0.5% SLVT, 15.8% LVT, 83.7% RVT), 6,318 taps and 147,586 fill cells.
The flow's final report took 8.5 minutes. The figures of the routed design come from ``signoff run`` (run r11).
