=========================================================================================
r32: clean make signoff of the scan-enable timing, the scan-netlist outline and the assertion
=========================================================================================

What was run
------------

``make signoff`` at 14 threads with an empty ``build/``, at commit 6e25b82 (stage inputs of 82c5aa9), from 19:23
to 22:05 (2 h 42 min). Beside it ran the bench and document work of the same changes. A ``make check-floorplan``
given ``NUM_CORES=1`` on the command line changed the synthesis key, so synthesis, floorplan and placement ran a
second time at one thread while the tree stage ran. Every database of the second run has the sha1 of the first
(``1_synth`` to ``3_5_place_dp``), and the stamps were set back to the 14-thread keys, which the tree stage's key
already followed.

.. code-block:: text

   stage            minutes
   synth            3      (1_2_yosys)
   floorplan        2
   place            8
   cts              12     4,577 hold buffers after the tree (r28: 4,342)
   route            53     global route 0 overflow, 149 hold buffers (r28: 567); detailed route 23,335 to 0 markers
   eco              46     repair -18.7 to +8.1 ps setup at SS, 321 hold buffers; route from guides 23,667 to 0
   vt               2      one cell swapped, +6.1 ps setup at SS
   final, views, Vt report, signoff run and own checks to 22:05

Outline
-------

.. code-block:: text

   outline: cells with scan 14040.6 um2, macros 12640.3 um2, core 315.36 x 157.68 um, utilization 53.66%
   ok   starting utilization                         53.52 % (cells 13975 um2, macros 12640 um2)
   ok   core aspect (width / height)                 2.000 (315.360 x 157.680 um)

The die is 324.0 by 162.0 um, 52,488 um2 (the specification's limit is 52,500). The floorplan stage's timing
repair takes 65 um2 off the cells between the outline hook and ``2_floorplan.odb``, which placement starts from.
On a bad input, the synthesized netlist before the scan swap given as ``FLOORPLAN_DB``, the check fails as it
should:

.. code-block:: text

   FAIL starting utilization                         51.25 % (cells 12844 um2, macros 12640 um2)
   check_floorplan: 1 failures

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL sucrose_mfnr (not signed off): 25 passed; failed: crossings, clocks, electrical, rebuilt, record
   fail unlisted/shift: 1195 crossings with no [[crossing]] entry: aresetn (aclk) to u_config_shadow.update_taken (clk), ...
   fail port_skew/func/SS/clk: 0.078038 ns (at most 0.05), u_line_ref.u_even/read_pending$_SDFF_PN0_/CLK at 0.6594,
        mean 0.5814; 30 of 989 port registers over
   fail port_skew/func/TT/clk: 0.058518 ns (at most 0.05), ...; 9 of 989 port registers over
   fail slew/func/SS: 3 pins over; worst u_quad_delay/g_stage[5].data[15]$_DFF_P_/D 0.3722 ns (at most 0.32)
   figures: die_area_um2=52488 cell_area_um2=15045 power_mw=100.45 setup_slack_ns=0.006126 hold_slack_ns=0.006002

``rebuilt`` and ``record`` failed as expected for a new layout: the committed views and ``runs/signoff.csv`` are
release 1.1's. Every own check passed: four-state, scan shift (8 chains), Vt mix (0.4% SLVT, 81.1% RVT), clock
report, Liberty check (SS and FF within 2.0 ps) and LEF check (396 pins). The clock report:

.. code-block:: text

   clock corner registers      mean       min       max      skew  insertion
   clk   slow       15651     581.4     530.1     659.4     129.3      581.4
   clk   fast       15651     307.0     284.6     355.9      71.3      307.0
   aclk  slow         585     591.3     587.8     593.9       6.2      591.3
   aclk  fast         585     314.0     311.6     316.1       4.6      314.0

``slack`` passed 36 of 36 items, in ``shift`` with +2.011 ns of setup and +11.8 ps of hold at SS; the paths of the
scan enable alone were not reported from this build.

Causes
------

Crossings. With ``scan_en`` free in ``shift``, the functional paths between the two clocks are timed there, and the
shift SDC made ``clk`` and ``aclk`` two unrelated clocks. The tester drives one clock into both ports, so ``aclk``
is now created from ``clk`` divided by one, as ``func`` divides by two. ``signoff run --only
crossings,sdc,constrained,exceptions`` on this database then passed all four.

Port registers. The late registers, from the sign-off parasitics at SS, with the offset from the mean:

.. code-block:: text

   u_line_ref.u_even/u_odd read_pending                 +78.0  below wire10354, a BUFx16f that the tree's
                                                              repair_clock_nets put on the macro-row net
   g_alt[0..1] read_pending, g_alt[0].u_line valid      +73.3  below leaf_split_0, a split leaf
   u_config_shadow.g_knot[30].knot[0..15]               +58.9  both leaves of that gate
   g_alt[0].u_line, u_mean, u_window valid flags        +50.5  below clkbuf_4_4_0_clk_regs
   u_distance_tag.g_stage[3].data[0..1] (chain ends)    +51.5  one leaf of that gate

The tree of this larger core has 129.3 ps of skew at SS against 98.5 ps in r28, and the clock balance of the tree
stage, judged on placement parasitics, left these drivers late once the block was routed and extracted. The ECO
now moves such a driver onto the net above its input (flow/scripts/eco.tcl, commit f6a4781).

Slew. Three data pins of the quad delay's stage 5 read 372 ps at SS against the Liberty limit of 320 ps. The ECO
did not run ``repair_design``; it now does before its timing repair.

Outcome
-------

The ECO stage runs again from the route stage's database with both changes (run r33).
