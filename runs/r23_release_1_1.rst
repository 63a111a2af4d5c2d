==========================================================
r23: release 1.1 built from a clean checkout, one session
==========================================================

What was run
------------

A clean checkout of 574c521 on a fresh machine of the project's kind, with an empty ``build/``, ran the stages one
make target after another at 14 threads: ``make route`` (synthesis to detailed routing), then ``make eco``,
``make final``, the views, the Vt mix report, ``signoff run`` and the project's own checks. No stage input changed
up to the route. The ECO's script changed twice during the run (below), and its stage was run again from the
routed database each time; the commit that holds the final script is named in the closing table.

Times from the flow's logs: synthesis 2 min 40 s, floorplan 1 min, placement 5 min 40 s, the clock tree 9 min,
global route and its repair 12 min, detailed route 38 min (0 markers at the end, peak 38.6 GB). From the start of
``make route`` to the end of the route stage: about 1 h 12 min.

The tree stage repeats trial t8 of r22, run on the other machine, to the last digit: 5,953 hold buffers, and
65.3 ps at SS and 47.1 ps at FF of skew on placement parasitics (``scripts/clock_branches.tcl`` on this build's
``4_cts.odb``, measured after the run). The balance moved 310 branches up, removed 212 idle buffers and added 369
delay buffers.

Hold buffers, stage by stage
----------------------------

Counted by ``scripts/hold_buffers.tcl`` on each stage's database (the resizer's RSZ-0032 line counts only its last
pass: it printed 324 at global route and 85 in the ECO).

.. code-block:: text

   stage                      in all   scan  scan+D      D   logic  macro
   after the tree (t8)         5,953    559     108  2,858   2,063    365
   after global route          7,414    656     123  3,269   2,893    473
   final database (r23)        8,652    780     139  3,967   3,293    473

The tree stage meets its plan (r22); global route adds 1,461 and the ECO 1,238, both at the flow's 10 ps hold
margin. The target of at most 5,000 is missed; release 1.0 had about 20,500.

Why the hold buffers stay
-------------------------

``scripts/hold_study.tcl`` was run on the database of the tree stage just before its hold repair (the stage rerun
in a scratch folder with a hook that writes the database in place of the repair; the same build otherwise). At FF,
2,695 register endpoints lie under the 10 ps margin, and 523 more at ports and macro pins:

.. code-block:: text

   hold_study: fast, nominal capture minus launch  -20 to  -10 ps: 5
   hold_study: fast, nominal capture minus launch  -10 to   +0 ps: 900
   hold_study: fast, nominal capture minus launch   +0 to  +10 ps: 1307
   hold_study: fast, nominal capture minus launch  +10 to  +20 ps: 423
   hold_study: fast, nominal capture minus launch  +20 to  +30 ps: 60
   hold_study: fast, 2114 of 2695 would still be under the margin with no nominal skew

The same study without the constraints' OCV derates (``HOLD_DERATE=0``, a what-if only) leaves 69 register
endpoints under the margin, and 275 at ports and macros. With the derates and a 5 ps margin (``HOLD_MARGIN=5``)
1,721 register endpoints remain.

So the balanced tree is not what costs the buffers: four in five endpoints would miss with launch and capture
at the same nominal arrival. The cost is the 5% derate on the part of the two clock paths below their common
point, with the 8 ps hold uncertainty and the 10 ps margin, against a direct register-to-register link (a clock to
output of about 36 ps at FF). Every gated branch has a subtree of its own from high in the tree, so two stages of
a delay line part at the top: in the report of a ``u_residual_delay`` link the paths split at a delay buffer
212 ps down a 340 ps tree, and the reconvergence credit took back 23.7 ps of the about 31 ps that the derates put
between the two clock paths (launch 291.2 ps early, capture 339.6 ps late). The balance's delay
buffers ahead of early gates add to the uncommon part.

What would cut them, for a later release: gates whose registers talk to each other (the stages of each delay line,
the window and line-buffer stages) hung from one tree net as low as possible, so that the common path is long;
shallower gated branches; and a hold margin set from the measured difference between the flow's extraction and
sign-off's, in place of the flat 10 ps. None was tried in this run.

ECO
---

``make eco`` read the routed database with its extracted wires: worst setup -5.8 ps at SS, worst hold -15.4 ps at
SS and -3.1 ps at FF (the flow's own extraction). The repair added 1,238 hold buffers at the 10 ps margin and
swapped one cell for setup. Three versions of the route were run, each from the same repair (the repair repeats to
the last buffer):

1. Only the nets of new, resized or moved cells routed again, the rest kept as routed (the script of 574c521): the
   router stopped at the start with DRT-1231 on the scan-enable pin of a flip-flop that no edit touched. The
   script took that net's wires out and ran again, and the router stopped on the scan-enable pin of another
   flip-flop. The run was stopped there.
2. The nets of every cell within a micron of a new or moved cell in its row added (7,266 nets, wires of 6,028
   taken out): iteration 0 ended with 10,257 markers and iteration 1 with 1,982, and in iteration 2 the router
   stopped with DRT-1231 on the scan input of a flip-flop that was neither new nor beside one. A retry would have
   started the route again from iteration 0, so the run was stopped.
3. Every wire taken out and every net routed from its guide, the clock nets too (commit 7c73336): 24,303 markers
   after iteration 0, 0 at the end. No DRT-1231. The whole ECO stage took 46 min.

The router finds a pin's access points among the wires that are already there, so a pin crowded by kept wires can
be left without one, and the fault shows only when a later iteration rips up that pin's own wire. This is the most
likely cause and was not proven. The chain therefore holds two full detailed routes, the route stage's and the
ECO's, and misses the target of one full route and one incremental ECO route.

After the ECO, on its own extraction: setup -5.8 ps at SS on ``g_alt[0].u_mean/column_sum[2][12]`` and
``column_sum[2][9]`` (the repair had fixed them on placement estimates of its changed nets), hold +9.8 ps at SS and
+4.5 ps at FF. The new ``vt`` stage (``flow/scripts/eco_vt.tcl``) swapped three XNOR2x2 cells on those paths from
RVT to LVT: setup +10.4 ps at SS, hold unchanged. An ASAP7 cell has the same outline and pins in each flavour (the
LEF macros differ only in the name and the implant layers: checked for all 424 pairs of an RVT macro and its LVT
or SLVT twin), so the wires stay as routed.

Sign-off
--------

``make final`` took the ``vt`` stage's database (finish and GDS in 5 min), the views and the Vt mix report took
5 min, and ``signoff run signoff/sucrose_mfnr.toml --record`` at 12 jobs 13 min. It ended in SIGNOFF FAIL on
``clocks`` alone (28 checks passed; frozen, antenna, levels and faults not applicable; record written):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 69.721 ps (at most 60), g_alt[2].u_line.u_odd/read_pending$_SDFF_PN0_/CLK; 12 of 16236 pins over
           fail slew/shift/TT: 69.721 ps (at most 60), g_alt[2].u_line.u_odd/read_pending$_SDFF_PN0_/CLK; 12 of 16236 pins over
   figures: cell_area_um2=15149 power_mw=100.52 setup_slack_ns=0.010415 hold_slack_ns=0.004518 wire_length_um=6.0866e+05

``rebuilt`` passed because the views of this build were copied into ``views/`` before the run. The port
registers pass at every corner (at most 33.5 ps from the mean at SS, 26.2 at TT, 23.3 at FF; 0 of 989 over).

The 12 pins over the slew limit hang on four leaf nets of the free-register tree ``clk_regs`` (the 150 registers
that no gate serves: valid bits, ``read_pending`` of the line buffers, two registers of the configuration shadow),
nine sinks or fewer each. On the sign-off wires at TT the leaf drivers (BUFx8) switch in 31 ps to 36 ps and the
pins see up to 69.7 ps, so the wire between them makes the excess: these registers lie far apart and the leaf
nets are long. A faster driver would not bring the pins under 60 ps. Mending them needs new leaf buffers, a clock
edit after routing that this release excludes, so the item stays open, and the fix belongs to the clock-tree stage
(a limit on the length of the free tree's leaf nets). ``signoff run --release`` was not run, since ``clocks``
fails.

The project's own checks on the final database, run beside the sign-off run (``make -o views four-state
scan-shift vt-mix clock-report liberty-check lef-check``), all passed:

.. code-block:: text

   four_state: PASS 2478 cycles checked, 1024 output beats
   scan_shift: PASS 8 chains, 256 bits each, after 2492 shift edges
   vt_mix: PASS SLVT 0.5% (at most 35%), RVT 82.1% (at least 30%)
   clock_report: slow aclk - clk mean arrival -4.9 ps, within 20 ps
   clock_report: fast aclk - clk mean arrival -0.5 ps, within 20 ps
   liberty_check: PASS SS within 2.0 ps
   liberty_check: PASS FF within 2.0 ps
   lef_check: PASS 396 signal pins

The scan-shift run is the first on a netlist whose chains were stitched again after the tree.

Clock report of the final database (``make clock-report``, extracted wires):

.. code-block:: text

   clock corner registers      mean       min       max      skew  insertion
   clk   slow       15651     564.2     514.4     601.4      87.0      564.2
   clk   fast       15651     296.9     270.4     327.8      57.3      296.9
   aclk  slow         585     559.2     554.8     562.3       7.4      559.2
   aclk  fast         585     296.5     294.2     299.3       5.1      296.5

Idle power (``make idle-power``): 30.86 mW at SS and 31.05 mW at TT, 28.2 mW of it at TT the macros' clock pins
and leakage (30.61 and 30.69 mW in release 1.0).

Against the targets of release 1.1
----------------------------------

.. code-block:: text

   figure                                   release 1.0 (r19)        r23                          target
   clk skew                                 230.4 SS, 113.0 FF ps    87.0 SS, 57.3 FF ps          met
   aclk mean - clk mean                     +14.6 SS, +7.6 FF ps     -4.9 SS, -0.5 FF ps          met
   sign-off clocks                          passes after two clock   fails: 12 clock pins over    missed
                                            stages after routing     60 ps at TT, no clock edit
                                                                     after routing
   hold buffers                             about 20,500             8,652                        missed (5,000)
   cell_area_um2                            16,107.4                 15,149                       missed (15,000)
   workload power at SS                     101.2 mW                 100.52 mW                    met
   detailed routes in the chain             three full routes        two full routes              missed
   make signoff, 14 threads                 about 12 h, two sessions 3 h 41 min in one session,   met, with the
                                                                     two aborted ECO runs         reservations below
                                                                     included

The time runs from the start of ``make route`` (19:19) to the end of the sign-off run (23:00). It is not a
single ``make signoff`` from an unchanged checkout: the ECO's script and the new ``vt`` stage changed during the
run (commit 7c73336), the views were copied into ``views/`` before the sign-off run, and ``record`` was written,
not compared. A clean ``make signoff`` of the commit that holds these files, on another machine, is still to be
run; it would also show whether the ECO's full route from the guides repeats.
