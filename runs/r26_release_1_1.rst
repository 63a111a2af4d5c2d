=================================================================
r26: clean make signoff of the release 1.1 flow (commit 031dd76)
=================================================================

What was run
------------

A fresh clone of commit 031dd76 (the leaf fix of r24 and the delay-cell hold repair of r25) with an empty
``build/`` ran ``make signoff`` once, at the Makefile's 14 threads, with an empty ``HOME``, on this machine. No file
changed during the run. It began at 01:31 and ended at 03:51: 2 h 20 min 48 s of wall time for every stage
from RTL to GDS, the views, the Vt mix report, ``signoff run`` (at 14 jobs) and the project's own checks. Peak
memory 40.9 GB (the detailed route, 38.1 GB).

.. code-block:: text

   stage (flow logs)                  time        result
   synthesis                          2 min 38 s  93,929 cells
   floorplan                          1 min
   placement                          6 min 5 s
   clock tree                         9 min 19 s  3,981 hold buffers; skew 70.4 ps SS, 48.2 ps FF
   global route and repair            7 min 19 s  no overflow; 4,620 hold buffers
   detailed route                     36 min 25 s markers 23,544, 2,267, 1,151, 16, 0
   ECO                                about 33 min 263 hold buffers, 1 setup buffer, 1 cell resized;
                                                  every net routed from its guide, 23,619 markers after
                                                  iteration 0, 0 at the end; no DRT-1231
   vt stage                           under 1 min 1 cell to SLVT, setup +4.4 ps to +9.8 ps at SS
   final, views, Vt mix report        about 9 min
   signoff run, 14 jobs               about 12 min
   own checks                         about 10 min

The tree stage and the global route equal the 2-thread trial of r25 to the buffer (3,981 and 4,620, the same
classes).

Clock tree
----------

Arrival table of the tree stage (``scripts/clock_branches.tcl``, placement parasitics, ``4_cts.odb``), by depth
at SS and FF, ps from the ``clk`` mean:

.. code-block:: text

   clock_branches: clk mean 603.8 ps at SS, 15651 registers, skew 70.4 ps (-29.8 to +40.6)
   group        registers   SS mean    min     max    FF mean    min     max
   depth 10           261     -19.0  -27.7    -6.5      -8.5  -14.2    +0.2
   depth 11         3,791      -3.6  -28.0   +29.2      -3.6  -21.0   +19.5
   depth 12         5,910      +0.1  -29.8   +40.6      +0.3  -19.6   +27.2
   depth 13         5,050      +2.1  -21.7   +40.5      +1.8  -15.1   +22.4
   depth 14           612     +12.3   -3.8   +17.1      +7.4   -2.6   +11.5
   depth 15            27     +11.7   +4.0   +15.7      +6.9   +2.5    +9.1
   clock_branches: clk mean 315.9 ps at FF, 15651 registers, skew 48.2 ps (-21.0 to +27.2)

By region at SS the means lie from -4.9 ps (south west) to +4.9 ps (middle west); the widest branches are the
quad delay (3,264 registers, -18.0 to +19.2 ps) and the distance tag (-16.3 to +40.6 ps).

Clock report of the final database (``make clock-report``, extracted wires):

.. code-block:: text

   clock corner registers      mean       min       max      skew  insertion
   clk   slow       15651     567.7     526.6     607.3      80.7      567.7
   clk   fast       15651     298.9     270.6     325.0      54.4      298.9
   aclk  slow         585     565.2     561.6     567.7       6.1      565.2
   aclk  fast         585     300.7     297.9     302.6       4.7      300.7
   clock_report: slow aclk - clk mean arrival -2.5 ps, within 20 ps
   clock_report: fast aclk - clk mean arrival +1.7 ps, within 20 ps

Hold buffers
------------

``scripts/hold_buffers.tcl`` on each stage's database:

.. code-block:: text

   stage                      in all   scan  scan+D      D   logic  macro   logic area
   after the tree              3,981    428      55  2,019   1,376    103   14,918.4 um2
   after global route          4,620    487      57  2,292   1,680    104   14,988.6 um2
   final database              4,883    539      57  2,405   1,778    104   15,015.5 um2

On the final database 4,826 are ``HB4xp67`` (RVT), 56 ``BUFx2`` and one ``BUFx4`` in SLVT.
r23 had 8,652 ``BUFx2``: 5,953, then 1,461 at global route and 1,238 in the ECO.

Sign-off
--------

``signoff run`` inside ``make signoff`` ended in SIGNOFF FAIL: 27 checks passed, ``clocks`` and ``rebuilt``
failed, and lock, frozen, antenna, levels and faults were not applicable (the clone has no locked limits beside
it). ``record`` passed 16 of 16 against r23's ``runs/signoff.csv``.

.. code-block:: text

   FAIL  rebuilt      1 of 5 items passed
           (the committed views were r23's; this build's were copied into views/ afterwards, commit 58e6949)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 60.87 ps (at most 60), u_quad_delay/g_stage[10].stage_data_in[82]$_DFF_P_/CLK; 4 of 16236 pins over
           fail slew/shift/TT: the same pins
   PASS  slack        36 of 36 items passed
   figures: cell_area_um2=15015 power_mw=100.01 setup_slack_ns=0.009815 hold_slack_ns=0.006122 wire_length_um=6.0398e+05

The port registers pass at every corner: at most 29.8 ps from the mean at SS, 25.5 ps at TT and 22.8 ps at FF
(0 of 989 over 50 ps). Every free-tree register clock pin is now under the limit (r23: 12 over, up to 69.7 ps).

The four pins over the limit, and three more above 56 ps, hang on one leaf of a gated branch of the quad delay,
``clknet_4_7__leaf_u_quad_delay/g_stage[9].stage_clk``: a ``BUFx12`` at x = 134.2 um drives 14 registers from
x = 124.9 um to 180.1 um, so the far registers are 46 um from it. Read on the final database with the build's
TT SPEF, the pins read from 26.1 ps near the buffer to 60.9 ps at the far end; the buffer's input sees 13.6 ps. On the
routed database before the ECO the same pin read 57.3 ps in r24, so the ECO's route from the guides added about
3.6 ps. The r24 fix split and moved only the leaves of the free registers. At the tree stage of this build 26 leaves
of gated branches had registers over more than 60 um (up to 88.5 um), this one among them at 61.7 um; the others
stayed under 51.4 ps at TT on the routed wires.

Own checks on the final database (``make signoff``), all passed:

.. code-block:: text

   four_state: PASS 2478 cycles checked, 1024 output beats
   scan_shift: PASS 8 chains, 256 bits each, after 2492 shift edges
   vt_mix: PASS SLVT 0.5% (at most 35%), RVT 81.5% (at least 30%)
   clock_report: PASS (aclk - clk -2.5 ps SS, +1.7 ps FF)
   liberty_check: PASS SS within 2.0 ps, FF within 2.0 ps
   lef_check: PASS 396 signal pins

Idle power (``make idle-power``, run after ``make signoff`` on the same build): 30.89 mW at SS and 31.11 mW at TT,
28.19 mW of it the macros (26.90 mW their clock pins); the clock network 1.89 mW at SS and 2.35 mW at TT (r23:
30.86 mW and 31.05 mW).

Against the targets of release 1.1
----------------------------------

.. code-block:: text

   figure                            release 1.0 (r19)       r26                               target
   clk skew                          230.4 SS, 113.0 FF ps   80.7 SS, 54.4 FF ps               met
   aclk mean - clk mean              +14.6 SS, +7.6 FF ps    -2.5 SS, +1.7 FF ps               met
   sign-off clocks                   passes after two clock  fails: 4 pins at 60.1 ps to       missed
                                     stages after routing    60.9 ps, one gated leaf;
                                                             no clock edit after routing
   hold buffers                      about 20,500            4,883                             met
   cell_area_um2                     16,107.4                15,015 (15,015.5)                 missed by 15.5 um2
   workload power at SS              101.2 mW                100.01 mW                         met
   detailed routes in the chain      three full routes       two (the ECO routes every net     missed
                                                             from its guide)
   clean make signoff, 14 threads    about 12 h, two         2 h 20 min, one session           met
                                     sessions

The fix of the clock failure is commit ee241d0: the split and the move of r24 apply to every leaf whose
registers span more than 60 um, gated or free. It is run r27.
