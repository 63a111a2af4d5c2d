========================================
r22: clock-tree trials for release 1.1
========================================

Cause
-----

All trials start from the same placed database, rebuilt from synthesis at 14 threads with the stage inputs of
release 1.0. Each runs the flow's own clock-tree stage (``do-cts`` with the project hooks) in a work folder of its
own at 4 or 6 threads, and is measured with ``scripts/clock_branches.tcl`` (placement parasitics, clock wires on
M5, ``SPEF=placement``) and ``scripts/hold_buffers.tcl``. Trial t0 with the settings of release 1.0 gave 16,791
hold buffers, the figure of r09, so the rebuild repeats release 1.0 up to the tree.

The tree builder of this OpenROAD build treats the 154 gate clock pins as one sink group (its "macro" tree, CTS-0011)
and the 150 free registers as another (``clk_regs``). Each gate then gets a subtree of its own, and the branches are
balanced with delay buffers on the builder's own delay estimates (CTS-0033, 87 delay buffers in t1). Those estimates
leave out most of the wire below the gates, so a branch is later the deeper it is:

.. code-block:: text

   t0   depth 9     461 registers   -65.6 ps     depth 13   1144 registers   +63.7 ps
        depth 10   4473             -40.5        depth 14    600             +92.6
        depth 11   6625              +3.6        depth 15    129            +114.9
        depth 12   2215             +19.8        depth 16      4            +156.9

``-balance_levels`` is obsolete in this build (CTS-0132) and did nothing. One buffer strength for every level (t1)
narrowed the spread by 40 ps, and smaller clusters (t2) did not help. Inside a branch most registers lie within 10 ps
to 40 ps of each other, so the fix moves whole branches.

Fix
---

``flow/scripts/clock_balance.tcl`` runs at the start of the tree stage's hook. It measures every ``clk`` register at
SS and FF, groups the arrivals by the gate above them (the free registers as one group, entered at the buffer that
drives ``clk_regs``), and for eight rounds takes a branch more than 10 ps late up one level and gives a branch more
than 10 ps early ``BUFx4`` delay buffers ahead of its gate. A move above a tree buffer is taken only for a branch
25 ps late or more and not in the last two rounds, since it shifts the branch by 30 ps to 60 ps. Buffers left
without a load are removed one at a time: ``remove_buffers`` with a list argument removed every buffer of the
block, the whole tree, in one of the trials.

Each edit goes through odb. Mixing the resizer's ``insert_buffer`` with odb edits between two estimates stopped
``estimate_parasitics`` with EST-0104 in round 2 of an earlier version.

``flow/scripts/scan_restitch.tcl`` then stitches the chains again by leaf and arrival, before the hold repair.

Results
-------

.. code-block:: text

   clock_balance: slow registers -74.9 to +113.7 ps from the mean (skew 188.7 ps)
   clock_balance: fast registers -40.7 to +53.8 ps from the mean (skew 94.5 ps)
   ...
   clock_balance: slow registers -30.1 to +33.5 ps from the mean (skew 63.7 ps)
   clock_balance: fast registers -20.6 to +23.9 ps from the mean (skew 44.5 ps)
   clock_balance: 310 moves up, 207 idle buffers removed, 314 delay buffers
   scan_restitch: scan input hold misses at the fast corner 2374 before, 183 after
   scan_restitch: scan wire length estimate 38996 um before, 72150 um after

The balance gives the same figures at 4, 6 and 14 threads.

=====  ==============================================  ===============  ===============  ========================
trial  settings                                        skew SS          skew FF          hold buffers
=====  ==============================================  ===============  ===============  ========================
t0     release 1.0 (BUFx4, x8, x12)                    247.1 ps         120.3 ps         16,791
t1     BUFx8 only, BUFx12 root                         206.5 ps         120.4 ps         16,814
t2     t1 with clusters of 16 and 40 um                216.6 ps         126.8 ps         17,815
t5     release 1.0 buffers with the balance            82.9 ps (a)      51.3 ps (a)      not reached (b)
t6     t1 with the balance and the new chains          97.3 ps          68.1 ps          7,045
t7     t6, macro buffers beside their leaf driver       94.9 ps          61.4 ps          5,884
t8     t7, balance after the macro lead                 65.3 ps          47.1 ps          5,953
=====  ==============================================  ===============  ===============  ========================

(a) right after the balance, before the macro buffers and the repair. The same point of t6 gave 63.7 ps and 44.5 ps.
(b) t5 stopped after the balance, in the version whose ``remove_buffers`` call took out the whole tree.

Hold buffers by class after the stage:

=====  ======  ======  =====  ======  =====
trial  scan    scan+D  D      logic   macro
=====  ======  ======  =====  ======  =====
t0     4,929   2,994   2,063  5,951   854
t1     4,767   2,761   1,901  6,051   1,334
t2     4,884   3,354   1,993  6,178   1,406
t6     520     69      1,985  3,644   827
t7     529     69      2,037  2,706   543
t8     559     108     2,858  2,063   365
=====  ======  ======  =====  ======  =====

In t6 the ``aclk`` mean lies 7.1 ps after the ``clk`` mean at SS and FF (590.1 ps and 309.0 ps for ``clk``). Every
gated branch ends within -28.9 ps and +33.2 ps of the mean. The skew grows from 63.7 ps to 97.3 ps after the balance
because of the free branch (-15.7 ps to +68.4 ps). The macro buffers are placed at the macro clock pins and hang on
free-register leaves, so those leaves drive long wires along the macro row (the net of r17), and their registers in
the north west come late. Trial t7 places each macro buffer beside the driver of its leaf instead, which moved the
whole free branch late (+23.2 ps to +65.8 ps), since the macro lead then hangs the buffers higher on the free tree.
Trial t8 runs the balance after the macro lead, so the free branch is balanced with the macros in place (-15.2 ps to
+27.4 ps), and the ``aclk`` delay after the balance (-5.3 ps at SS, +0.9 ps at FF). Commit 89b2bf6 makes t8 the
flow.

Global route
------------

The tree of t6 (commit e157b9f) was built again by ``make route`` at 14 threads in the project's build, with the
figures of t6 to the last digit (7,045 hold buffers). Its global route had no overflow on any layer (M2 36.2%, M3
32.1%, M4 20.8% used), and the repair after it found 669 hold misses and added 439 hold buffers. A fresh global
route of its tree database measured with ``SPEF=global_route``:

.. code-block:: text

   clock_branches: clk mean 606.8 ps at SS, 15651 registers, skew 86.6 ps (-32.3 to +54.3)
   clock_branches: clk mean 318.5 ps at FF, 15651 registers, skew 57.0 ps (-22.2 to +34.8)

The global routes gave less skew than the placement estimate (97.3 ps and 68.1 ps). Its detailed route was started
and stopped unfinished at the end of the working session.

Not done
--------

- The hold count of t8 (5,953) is above the target of 5,000. The ``D`` and ``logic`` classes hold most of it.
- The tree of t8 has not been taken to global route. The macro leads were not measured after the balance, which
  moves the free branch that the macros hang on.
- No lock-up latch is used. 183 scan inputs still miss hold at FF after the new chains, and the scan wire is
  nearly twice as long.
- No tree has been routed in detail or extracted, so sign-off's ``clocks`` check has not been run on this flow.
- ``scripts/hold_buffers.tcl`` and ``scripts/clock_branches.tcl`` were seen to fail on a missing database and on
  an unknown corner.
