==================================================================
r27: every long leaf split, build and sign-off (commit ee241d0)
==================================================================

What was run
------------

The sign-off run of r26 failed ``clocks`` on one leaf of a gated branch (``runs/r26_release_1_1.rst``). Commit
ee241d0 applies the leaf split and move of r24 to every leaf whose registers span more than 60 um, gated or free.
A fresh clone of ee241d0 took the stamps and databases of r26's clone up to placement, whose stage keys are the
same (the commit changes only ``flow/scripts/post_cts.tcl``), and ran ``make signoff`` from 03:50 at 14 threads:
the tree, global route, detailed route, ECO, vt stage, final, views, ``signoff run`` and the own checks. From
05:50 the record run and from 06:07 the release run were made in the project's folder on the same build, beside
it. It is therefore not a clean ``make signoff`` from RTL: synthesis, floorplan and placement are r26's.

Clock tree
----------

The stage split 33 leaves (26 of gated branches, 7 of the free registers as in r24) and moved 16 leaf buffers.
The failing leaf of r26 (``clknet_4_7__leaf_u_quad_delay/g_stage[9].stage_clk``, 61.7 um) kept 2 of its 14
registers, and 12 went to a new leaf at their centre. The balance then made 264 moves up, removed 179 idle
buffers and added 338 delay buffers (r26: 306, 209, 376), and ended at 68.6 ps of skew at SS and 50.5 ps at FF on
placement parasitics (r26: 68.8 and 48.5). aclk - clk after the root delay: -6.3 ps at SS, +0.4 ps at FF.

Hold buffers and area
---------------------

.. code-block:: text

   stage                      in all   scan  scan+D      D   logic  macro   logic area
   after the tree              4,342    396      74  2,084   1,683    105   14,960.2 um2
   after global route          4,909    444      76  2,288   1,993    108   15,023.3 um2
   after the ECO (final)       5,126    493      77  2,360   2,088    108   15,045.4 um2
   r26, final                  4,883    539      57  2,405   1,778    104   15,015.5 um2

The 26 new leaves cost 361 hold buffers at the tree stage and 243 on the final database: registers that shared a
leaf now share only the net above it, so more of their two clock paths lie below the common point.

Route and ECO
-------------

Detailed route 39 min, markers 23,689 after iteration 0, then down to 10 and 0. Before the ECO, on its own
extraction: setup -17.3 ps at SS, hold -7.4 ps at SS and -2.5 ps at FF. The ECO added 217 hold buffers and
resized one cell, routed every net from its guide (23,709 markers after iteration 0, 0 at the end, no DRT-1231)
and read setup +11.3 ps at SS and hold +7.8 ps at FF afterwards. The vt stage swapped nothing (no setup path
under 5 ps).

Sign-off
--------

``signoff run`` inside ``make signoff`` in the clone: SIGNOFF FAIL with 28 checks passed, on ``rebuilt`` alone
(the clone's committed views were r26's; this build's views were committed in 7dc343d and fb2255f). ``clocks``
passes 16 of 16:

.. code-block:: text

   pass slew/func/TT | 48.466 ps (at most 60), u_numerator_delay.g_stage[0].data[85]$_DFF_P_/CLK; 0 of 16236 pins over
   pass port_skew/func/SS/clk | 0.031096 ns (at most 0.05); 0 of 989 port registers over
   pass port_skew/func/TT/clk | 0.026954 ns (at most 0.05); 0 of 989 port registers over
   pass port_skew/func/FF/clk | 0.02406 ns (at most 0.05); 0 of 989 port registers over
   figures: cell_area_um2=15045 power_mw=100.09 setup_slack_ns=0.01126 hold_slack_ns=0.007847 wire_length_um=6.0302e+05

Clock report of the final database (``make clock-report`` in the clone's own checks, extracted wires):

.. code-block:: text

   clock corner registers      mean       min       max      skew  insertion
   clk   slow       15651     562.8     507.0     605.5      98.5      562.8
   clk   fast       15651     296.0     266.2     328.8      62.6      296.0
   aclk  slow         585     564.3     560.7     567.6       6.9      564.3
   aclk  fast         585     300.0     297.6     302.6       5.0      300.0
   clock_report: slow aclk - clk mean arrival +1.4 ps, within 20 ps
   clock_report: fast aclk - clk mean arrival +4.0 ps, within 20 ps

The skew on the routed wires grew more than in r26 (80.7 ps and 54.4 ps): at FF it is 2.6 ps over the target of
60 ps. The tree stage read 68.6 ps and 50.5 ps, so routing and extraction added 29.9 ps at SS, over the budget's
allowance of 20 ps.

Record and release runs
-----------------------

Both were made in the project's folder at commit fb2255f, with ``build/`` pointing at this build, while the
clone's own checks ran:

.. code-block:: text

   signoff run signoff/sucrose_mfnr.toml --record --out build/signoff/record -j 6
   SIGNOFF PASS sucrose_mfnr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   (lock 3 of 3, rebuilt 5 of 5; runs/signoff.csv written)

   signoff run signoff/sucrose_mfnr.toml --release --out build/signoff/release -j 8
   SIGNOFF PASS sucrose_mfnr: 31 passed; not applicable: frozen, antenna, levels
   (lock 3 of 3, rebuilt 5 of 5, faults 6 of 6, record 16 of 16; ended 06:40)

Own checks in the clone's ``make signoff``, on this final database: four-state, scan shift (8 chains), Vt mix
(0.5% SLVT, 81.5% RVT), clock report, Liberty check (SS and FF within 2.0 ps) and LEF check (396 pins) all
passed. Idle power was not measured on this build.

Against the targets of release 1.1: skew 98.5 ps at SS met, 62.6 ps at FF missed by 2.6 ps; aclk offset met;
sign-off ``clocks`` met with no clock edit after routing; hold buffers 5,126, missed by 126; cell area 15,045 um2,
missed by 45 um2; workload power 100.09 mW, met; two full detailed routes, missed. The chain is not one clean
``make signoff`` from RTL, since its first three stages are r26's.
