=========================
r05: clock tree with scan
=========================

The clock tree was built on the placed scan database of r04 (``FLOW_VARIANT=scan``, 8 threads) with the hooks
``pre_cts.tcl`` and ``post_cts.tcl``. Before the tree, the clock pins of the ten macros are taken off the ``clk``
net and the clock wires are estimated on M5. After it, each macro gets a leaf buffer of its own on the net that
drives the nearest register leaf, the ``aclk`` root is delayed, the constraints are read again and timing is
repaired at SS and FF.

First attempts
--------------

The first run stopped at the first resizer edit after the macro pins had been joined in the database.

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

The pins are now joined first, the parasitics estimated again, and only then are the macro leaf buffers inserted.

A trial on the placement without scan showed that the ``aclk`` balance read arrivals before the clocks were
propagated, so the first reading was about 70 ps short at SS and the chain was sized from a wrong step. The hook
now sets propagated clocks before the first estimate, and re-times every delay after each edit.

Balance of the two clocks
-------------------------

.. code-block:: text

   post_cts: aclk - clk mean arrival before delay (ps): slow -309.5758440863804 fast -161.44565648970126
   post_cts: 11 BUFx8_ASAP7_75t_R added after clkbuf_0_aclk
   post_cts: aclk - clk mean arrival after delay (ps): slow 13.81043307210632 fast 9.04406066668065

The flow's figures use the M5 clock wire estimate. ``scripts/clock_report.tcl`` reads the same database with the
platform's clock wire estimate and gives +26.3 ps at SS and +9.4 ps at FF, so the routed figures decide.

=====  ======  =========  ==========  ==========
clock  corner  registers  mean (ps)   skew (ps)
=====  ======  =========  ==========  ==========
clk    SS      15,651     564.8       216.7
clk    FF      15,651     321.0       131.5
aclk   SS      585        591.1       9.1
aclk   FF      585        330.4       6.4
=====  ======  =========  ==========  ==========

Timing repair
-------------

.. code-block:: text

   [INFO RSZ-0094] Found 106 endpoints with setup violations.
       final |       2 |     350 |       12 |      3 |     2 |    +0.0% |    1.132 |   -37929.8 |        0.0 |      0 |
   [INFO RSZ-0046] Found 7753 endpoints with hold violations.
       final |       0 |   16728 |            0 |    +4.5% | -51.358 | -2228.339 | g_alt[1].u_line.stage2_odd$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

==========================  =============  ============
figure                      before repair  after repair
==========================  =============  ============
setup WNS at SS (ps)        -79.0          +1.1
hold WNS (ps)               -148.8         -51.4
hold TNS (ns)               -144.6         -2.2
hold buffers                0              16,728
standard cells              97,616         118,051
utilization (with macros)   56.8%          60.7%
==========================  =============  ============

The worst hold misses end on scan inputs. The flops behind the 150 clock gates arrive between 266 and 398 ps at
FF, because the tree builder balances gated branches against each other only coarsely, and the chains are stitched
by location across many gates. Neighbours in a chain can therefore be 100 ps apart. The macros also arrive 12 to
75 ps after the register mean at FF (the line buffers of the reference and the first alternate are the latest), so
their 50 ps input hold needs buffers as well.

Left open
---------

The remaining hold misses (worst -48.6 ps at FF on ``g_alt[0].u_line.u_odd/read_pending`` SI) are left to the repair
at global route. Stitching each chain in the order of its clock gates, and joining each macro to a tree net whose
arrival matches the registers that drive it, would remove most of the hold buffers. Neither was run.
