==================================================================
r29: gated leaves moved, not split; hold buffers sized in the ECO
==================================================================

Two trials in scratch folders, beside the clean build of run r28, that decided commits d677a77 and 2bc7d81.

Cause
-----

Run r27 (commit ee241d0) split every clock leaf whose registers span more than 60 um, 26 of them on gated
branches. It passed the clock slew limit (48.5 ps at TT), but missed three targets of release 1.1 that run r26,
without the gated splits, met or nearly met:

.. code-block:: text

   final database              r26 (031dd76)   r27 (ee241d0)
   clk skew at SS              80.7 ps         98.5 ps
   clk skew at FF              54.4 ps         62.6 ps
   hold buffers                4,883           5,126
   cell_area_um2               15,015.5        15,045.4

In r26 only one leaf failed the limit (60.9 ps at TT, a gated quad-delay leaf of 14 registers over 61.7 um with
its ``BUFx12`` near one end). A TT slew table of r26's final database on its extracted wires (a scratch script
with the sign-off SDC, TT libraries and ``6_final.spef``) gave 60.9 ps on that leaf, and 51.4 ps on the next worst.
So the gated leaves need their buffer at the centre of their registers, not a second buffer.

All but 56 of r27's 5,126 hold buffers were ``HB4xp67`` (0.102 um2, 521.5 um2 in all; ``HB1xp67`` is 0.058 um2):
hold repair inserts the cell with the most delay for each fix, and most fixes need less.

Trial 1: tree rule (d677a77)
----------------------------

Only the leaves of the free registers (``clk_regs``) are split; every leaf buffer, gated or free, that spans more
than 60 um with its registers moves to their centre. The flow's own stages (``do-cts``, ``do-5_1_grt``) ran in a
scratch folder at 4 threads from r27's placed database, which is r26's (the same stage keys), with the one-line
change of ``post_cts.tcl``. Hold buffers by ``scripts/hold_buffers.tcl``:

.. code-block:: text

   stage                      in all   scan  scan+D      D   logic  macro
   r29, after the tree         4,008    407      52  1,836   1,600    113
   r29, after global route     4,521    461      55  2,001   1,890    114
   r26, after global route     4,620    487      57  2,292   1,680    104
   r27, after global route     4,909    444      76  2,288   1,993    108

The stage split 7 leaves and moved 35 leaf buffers (r27: 33 and 16). The balance made 320 moves up, removed 221
idle buffers and added 380 delay buffers, and ended at 71.6 ps of skew at SS and 49.3 ps at FF on placement
parasitics (r27: 68.6 and 50.5). aclk - clk after the root delay: -3.8 ps at SS, +1.7 ps at FF. Global route: no
overflow, 767,759 um of wire.

Arrival table on fresh global routes (``scripts/clock_branches.tcl``, ``SPEF=global_route``), offsets from the
``clk`` mean in ps, by depth and region:

.. code-block:: text

   clock_branches: clk mean 618.3 ps at SS, 15651 registers, skew 71.8 ps (-32.7 to +39.1)
   clock_branches: clk mean 324.5 ps at FF, 15651 registers, skew 44.6 ps (-21.2 to +23.4)

                        registers   SS mean    min     max   FF mean    min     max
   depth 10                   306     -11.5  -32.1   +10.5      -1.7  -16.0   +15.7
   depth 11                 4,177      -4.1  -29.0   +32.0      -3.3  -21.2   +21.9
   depth 12                 5,694      +0.9  -26.1   +35.1      -0.1  -17.6   +23.4
   depth 13                 5,255      +2.6  -25.4   +39.1      +2.7  -18.5   +20.0
   depth 14                   215      +9.2  -32.7   +24.7      +4.9  -18.0   +15.3
   depth 15                     4      -1.0   -1.2    -0.9      -1.7   -1.8    -1.6
   region middle centre     2,203      -0.7  -23.0   +35.1      -2.4  -18.5   +19.8
   region middle east       1,642      -0.2  -25.6   +32.0      -3.5  -21.2   +21.9
   region middle west       1,624      -6.8  -29.0   +31.5      -0.9  -14.9   +23.4
   region north centre        970      +2.4  -26.1   +33.2      -0.4  -17.6   +22.8
   region north east        1,332      -3.6  -32.7   +18.3      -3.9  -18.0    +9.3
   region north west          395      -8.1  -28.6   +29.1      +1.0   -9.7   +21.8
   region south centre      3,304      +5.6  -19.2   +28.7      +4.5  -13.0   +20.0
   region south east        2,328      +1.7  -32.1   +39.1      +1.3  -16.0   +15.7
   region south west        1,853      -2.0  -25.6   +24.9      -0.1  -15.0   +18.3

The tree was not routed in this trial: its detailed route, slew and sign-off are those of the clean build (run
r30).

Trial 2: hold buffer sizing (2bc7d81)
-------------------------------------

``flow/scripts/hold_sizing.tcl`` tries each ``HB4xp67`` hold buffer as ``HB1xp67``, ``HB2xp67`` and ``HB3xp67``
and keeps the first that leaves at least 10 ps of hold slack and 5 ps of setup slack (or what the pin had, if less)
at the buffer's output and its driver's output at every corner, with at most 160 ps of transition at the output and
its loads. Three runs on r27's databases at 4 threads:

.. code-block:: text

   where                                     tried  HB1xp67  HB2xp67  HB3xp67  worst setup SS / hold FF
   final database, extracted wires           5,070    3,487      973      419  +11.3 / +7.8 ps, unchanged
   ECO input, sized after the ECO's repair   5,070    3,413    1,040      405  in session +8.1 / -10.4 ps;
                                                                                fresh session on the SPEF +8.1 / +4.4 ps
   ECO input, sized before the repair        4,853    3,241    1,003      400  -17.3 / -2.5 ps before repair, unchanged;
                                                                                after repair +8.1 / +10.0 ps

After the ECO's repair, the estimate from the placement took the resized cells' nets, so the session and a
fresh session of the written database read hold at FF 15 ps apart. Sized first, while every net has its extracted
wires, the session and a fresh session agreed (-17.3 / -2.5 ps), and the repair found the same 221 hold misses as
r27's ECO. ``eco.tcl`` therefore sizes before its repair and then reads the estimate and the SPEF again. The cell
area before the ECO's route was 14,868.6 um2 (hold buffers 344.7 um2), against 15,045.4 um2 on r27's final
database. The detailed route of the ECO was not run in the trial.

Not run
-------

Neither trial ran a detailed route or sign-off; both changes are judged on the clean build of run r30.
