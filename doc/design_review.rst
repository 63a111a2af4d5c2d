==========================
Sucrose-MFNR design review
==========================

The table lists the faults found in the plan of Sucrose-MFNR before design
work, each with the case that fails, its severity, the fix that the
specification now carries and the testbench run or run record that covers it.
Testbench runs marked as passing passed in ``signoff run --only bench`` at
commit 92f1118 and again in the full sign-off run of the routed design
(run r11).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Frame B starts at the minimum gap after the flush of frame A. If a
       single set of settings switched at ``in_sof``, the noise table and the
       ramp would change while the last 8 to 18 quads of row H-1 of frame A
       are still in the pipeline, and these quads would be merged with the
       settings of frame B. Border multiplexers driven by one frame counter
       fail in the same way.
     - high
     - Each beat carries its position flags and a start-of-frame marker. The
       noise model and the weight unit load an active copy when the marker
       reaches them, and the border multiplexers use the flags of the beat in
       hand.
     - ``back_to_back`` with different tables and ramps, compared quad by
       quad with the model (passes)
   * - DR-2
     - A rewrite of the 33 knots and ``UPDATE`` takes 34 writes, at least
       136 ``clk`` cycles. An ``in_sof`` in the middle of it would give a
       frame with knots 0 to 14 new and 15 to 32 old. An ``in_sof`` while
       ``aresetn`` is 0 would copy reset values.
     - medium
     - The copy at ``in_sof`` is made only while ``UPDATE`` is set, and it
       clears ``UPDATE``. Any settings write and ``aresetn`` clear
       ``UPDATE``.
     - ``update`` and ``resets`` (passes)
   * - DR-3
     - ``rst_n`` alone at row 100 of a stripe of 1,500 rows drops about
       1,058 beats in flight and the rest of the stripe. Their credits do not
       return. The aligner stops before the next ``in_sof``, and the stream
       hangs. A rule that drops the beats of a frame at an early ``in_sof``
       loses credits in the same way.
     - medium
     - Each accepted beat gives one output beat. An ``in_sof`` inside a frame
       is taken as an ordinary beat and sets ``SOF_IN_FRAME``. The interface
       lists the credit loss of each case that drops beats, and the
       integration notes require the credit loop to be reset with ``rst_n``.
     - Beat counts in all runs, ``errors`` and ``resets`` (passes)
   * - DR-4
     - An error toggle on ``clk`` and its copy on ``aclk`` both hold 1.
       ``rst_n`` alone clears the toggle and raises a sticky error without a
       cause. ``aresetn`` alone clears the copy, and a read in the first
       cycle after the reset shows an error.
     - medium
     - No toggle crosses. Events are held for two ``clk`` cycles and sampled
       by one ``aclk`` edge, and the sticky bits are kept on ``aclk``.
     - ``resets``, each reset alone after an error and a ``STATUS`` read in
       the first cycle after it (passes)
   * - DR-5
     - A valid flop inside a gated group keeps its value once the gate
       closes. As a result ``out_valid`` stays 1 after ``out_eof`` and the
       last quad repeats. Stopping the datapath at the last flush beat
       freezes 29 quads inside the pipeline.
     - medium
     - Valid flops, ``out_valid`` and control registers are on the free
       clock, and only data groups are gated, by the valid bit that enters
       them. The datapath stops only after the pipeline has drained.
     - ``workload``, ``bubbles`` and ``back_to_back`` with ``out_valid`` at 0
       in the gap after ``out_eof`` (passes on the RTL and, in the gate-level runs
       of r08, on the netlists)
   * - DR-6
     - With a reference at 4,095 and an alternate at 0 the sum difference is
       36,855. With sigma below 4 DN the distance needs more than 10 bits,
       and the interpolated inverse sigma has 11 more fraction bits. Neither
       saturation nor rounding was defined, and no bit-exact model could be
       written.
     - medium
     - The distance is u6.4 in sigma units, truncated and saturated at
       1,023. The interpolated inverse sigma is rounded toward minus infinity
       to 16 bits. Both are defined bit for bit in the model.
     - ``extremes`` (passes)
   * - DR-7
     - With the 9-pixel sum as the index, the largest sum (36,855) reaches
       segment 17, and knots 19 to 32 are not read.
     - medium
     - The index is ``x = (7 * sum) >> 2``, which maps the largest sum to
       segment 31 and uses all 33 knots.
     - ``knots``, a brightness sweep that reaches all 32 segments, and
       ``extremes`` (passes)
   * - DR-8
     - The ``clk`` tree reaches about 13,000 flops and the macros with about
       280 ps of insertion delay at SS, the ``aclk`` tree about 800 flops
       with about 90 ps. Each setting bit from ``aclk`` to ``clk`` then
       misses hold by about 150 ps, which needs about 4,000 hold buffers.
     - medium
     - After the tree is built, the ``aclk`` root is delayed until its mean
       register arrival matches that of ``clk`` within 20 ps at SS and FF.
     - Clock-tree run records r05 and r09, and the sign-off run r11: with
       extracted wires aclk's mean arrival is 17.5 ps after clk's at SS,
       13.9 ps at TT and 9.4 ps at FF
   * - DR-9
     - With supply pins on M6 under the M7 routing of the block, the SoC grid
       can join only at the west and east edges. Fed that way, the macro row
       alone drops about 76 mV (12%) against the limit of 3%.
     - medium
     - M7 straps over the M6 straps, and the supply pins of the block on M7.
     - Sign-off run r11: the static drop is 6.0 mV (0.95%) with each rail
       fed at its 29 M7 pin shapes. The LEF abstract is built by
       ``make views``
   * - R2-1
     - After a core reset in mid-frame the aligner is short of credits. If
       it continues from its stripe position without ``in_sof``, each of its
       beats is dropped as a stray beat and the stream hangs.
     - medium
     - The integration notes require the stripe position and the credit
       count of the aligner and the frame state of the raw writer to be reset
       with ``rst_n``. The first beat after the reset then carries ``in_sof``.
     - ``resets``, with a source that obeys the credits (passes)
   * - R2-2
     - A half-written inverse-sigma table is copied into a frame, after
       ``rst_n`` alone if the first ``in_sof`` copied in any case, or when
       software rewrites the table after setting ``UPDATE``.
     - medium
     - The copy is made only while ``UPDATE`` is set, and any settings write
       clears ``UPDATE``. The frame set is kept through ``rst_n`` alone and
       takes the reset values only at the power-on reset of both domains.
       Software sets ``UPDATE`` after its last settings write.
     - ``update`` and ``resets`` (passes)
   * - R2-3
     - The skew between the ``clk`` and ``aclk`` ports has no budget, and
       the paths between the clocks are not bounded at the boundary.
     - medium
     - The integration notes require the two ports to be aligned within
       20 ps at the block boundary. The constraints add 20 ps to the setup
       and the hold uncertainty of every path between the two clocks.
     - Sign-off run r11 of the ``func`` constraints with the added
       uncertainty: every aclk endpoint meets hold by at least 11.5 ps, and
       setup is met at every corner
   * - R2-4
     - Beats without ``in_sof`` arrive during the flush (a frame longer than
       ``FRAME_ROWS``) or between frames (a short frame), and their handling
       was not defined.
     - low
     - They are dropped and set ``STRAY_BEAT``. An ``in_sof`` during the
       flush is dropped and sets ``SOF_IN_FLUSH``. Each dropped beat loses its
       credit. Recovery needs a reset of the block, the aligner and the raw
       writer together, as the integration notes state.
     - ``errors`` (passes)

Clock tree plan of release 1.1
==============================

The tree plan in the specification's clock tree section was read by one
reviewer who saw only the specification. The findings and what covers them
are listed below. Figures come from the clock-tree trials of run r22 on
placement parasitics, from the first routed build of the plan, run r23, and
from the clean build r26 and its successor r27. Items marked open have no
covering run yet or failed in the latest run.

.. list-table::
   :header-rows: 1
   :widths: 7 45 48

   * - Id
     - Finding
     - Covered by
   * - CT-1
     - The skew budget adds up to exactly 100 ps at SS and to 65 ps at FF,
       above the 60 ps target, with no margin.
     - The skew is measured directly as largest minus smallest register
       arrival by ``scripts/clock_branches.tcl`` at SS and FF, at the tree
       stage (r22, 65.3 ps and 47.1 ps) and on fresh global routes (r22,
       86.6 ps and 57.0 ps for the tree of trial t6). On the final database
       of r23 the clock report reads 87.0 ps at SS and 57.3 ps at FF
   * - CT-2
     - The balance is steered by the SS arrivals only, while delay buffers
       and wires scale differently to FF.
     - The balance prints every branch mean at SS and FF in each round
       (r22). The FF skew after the balance is in the r22 table
   * - CT-3
     - The allowance for routing against the placement estimate has no
       source, and no clock edit follows routing.
     - Global route of the t6 tree in r22 (86.6 ps at SS against 97.3 ps on
       placement parasitics), and the extracted final database of r23
       (87.0 ps at SS against 65.3 ps at the tree stage of r22's t8: routing
       and extraction added 21.7 ps against the allowance of 20 ps)
   * - CT-4
     - A macro buffer hung on the nearest register leaf could sit below a
       clock gate and stop with its enable.
     - The leaf search in ``post_cts.tcl`` stops at clock gates, so a macro
       buffer is only hung on nets above them. ``gatesim`` of r23 passes;
       its ``clocks`` fails on register clock-pin slew only (CT-8)
   * - CT-5
     - The macro lead is taken against the mean register arrival, not the
       registers that feed each macro, and its order against the balance was
       not stated.
     - The balance runs after the macro buffers are hung and moved, which the
       specification now states. The sign-off ``slack`` check of r23 passes,
       with the macro pins (setup +10.4 ps, hold +4.5 ps worst of the block)
   * - CT-6
     - A gate's clock arrives two to seven buffers ahead of its registers,
       so its enable loses that much of the cycle.
     - The sign-off ``slack`` check includes gating setup at SS, and passes
       in r23
   * - CT-7
     - Nothing in the plan holds each port register within 50 ps of the
       mean.
     - The sign-off ``clocks`` check of r23: every port register within
       33.5 ps of the mean at SS, 26.2 ps at TT and 23.3 ps at FF (0 of 989
       over 50 ps). At the tree stage the branches that hold port registers
       are reported by ``scripts/clock_branches.tcl`` (r22)
   * - CT-8
     - The plan sets no clock slew limit, and the 60 ps clock-pin slew at
       typical is not measured before sign-off.
     - The sign-off ``clocks`` check of r27 passes: the worst register
       clock pin is at 48.5 ps at TT, 0 of 16,236 over 60 ps. r23 failed on
       12 pins of long free-register leaves (up to 69.7 ps) and r26 on 4 pins
       of one gated quad-delay leaf (up to 60.9 ps); the tree stage now splits
       and moves every leaf whose registers span more than 60 um (r24, r27).
       The limit is on the leaf's span, not a slew measured at the tree
       stage: r26's failing leaf spanned 61.7 um, and 25 wider leaves stayed
       under 51.4 ps
   * - CT-9
     - One buffer chain after the ``aclk`` port must match the ``clk`` mean
       at both SS and FF, and the ``aclk`` register count differs between
       the clock tree and scan sections.
     - ``post_cts.tcl`` reports the offset at SS and FF after the chain. The
       counts were corrected (585 ``aclk`` registers on chain 7, from the
       chain list of the placement stage)
   * - CT-10
     - Scan links between branches, and the direct register lines of
       ``mfnr_delay``, could keep the hold buffers above 5,000, and the
       balance might not converge in its rounds.
     - Open. Hold buffers by class from ``scripts/hold_buffers.tcl`` after
       the tree and on the final database: r23 8,652 with ``BUFx2`` alone;
       r26 4,883 with the kit's delay cells (r25), under 5,000; r27 5,126,
       over 5,000 again after its 26 new gated leaves; r28, the clean build
       of release 1.1, 5,126; r30, with gated leaves moved and the hold
       buffers sized in the ECO, 4,971, but it failed sign-off hold on paths
       from input ports and was taken out (``runs/r30_clean_build.rst``).
       ``scripts/hold_study.tcl`` (r23) finds the OCV derate below the
       common point of two gated branches, not their skew, behind four in
       five endpoints. The balance prints the skew after every round (r22).
       The chains are stitched again after the tree, and the scan-shift check
       passes on the restitched netlist (r23, r26)
