=========================
Sucrose-MFNR verification
=========================

The block is verified against its specification by a self-checking top-level
testbench, ``tb/mfnr_tb.sv``, and a bit-exact reference model,
``model/mfnr_model.py``. The testbench was written from the specification and
the model, without reading the RTL. ``model/make_cases.py`` writes the
stimulus and the expected quads of every run into ``tests/cases`` from a fixed
seed, so the files can be regenerated and compared.

Testbench
=========

The testbench drives ``clk`` at 1 ns and ``aclk`` at 2 ns with rising edges
aligned (both at 5 ns in ``shift``), a source that obeys the credit loop of
about 1,060 credits, and an AXI4-Lite master. Every output beat is compared with the model in the cycle
in which it is due. In every cycle it checks that ``out_sof``, ``out_eof``
and ``out_data`` are 0 while ``out_valid`` is 0, that ``out_valid`` stays 0
after ``out_eof`` until the next frame, and every AXI output. Each run counts
accepted beats, output beats and credits at its end and has a watchdog.

.. list-table:: Runs
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - ``workload``
     - Two gapless frames of six rows of natural data. Prints
       ``quads_per_cycle`` and ``latency_cycles`` and gives the activity for
       power
   * - ``bubbles``
     - Random gaps and long pauses, with random data and ``in_sof`` while
       ``in_valid`` is 0
   * - ``borders``
     - Frames of 1, 2, 3 and 1 rows with stressed first and last columns
   * - ``back_to_back``
     - Three frames at exactly 1,026 idle cycles, each with its own knots
       and ramp (DR-1)
   * - ``update``
     - Table rewrites that straddle ``in_sof`` with and without ``UPDATE``,
       ``UPDATE`` and settings writes at the copy edges, ``in_sof`` during
       ``aresetn``, the power-on defaults (DR-2, R2-2)
   * - ``resets``
     - ``rst_n`` alone in mid-frame with the credit source, ``aresetn``
       alone with a response pending, an access on each port in the first
       cycle after each reset, ``STATUS`` after a one-sided reset that
       follows an error (DR-3, DR-4, R2-1)
   * - ``errors``
     - Mid-frame ``in_sof``, stray beats in the flush and between frames,
       ``in_sof`` on the last flush cycle, beat and credit accounting (DR-3,
       R2-4)
   * - ``extremes``
     - Full-scale differences, knots at 0 and 65,535, saturation, every
       denominator from 128 to 512 (DR-6)
   * - ``knots``
     - A brightness sweep that reaches all 32 segments of the table (DR-7)
   * - ``axi``
     - Reset values, reads and writes, strobes, read-only and unmapped
       registers, a read and a write of one register in one cycle,
       back-pressure, requests held through ``aresetn``, ``BUSY``
   * - ``shift``
     - A checked one-row frame, then ``shift`` with both clock ports on the
       test clock: a lone ``in_sof`` beat, beats every second and every fifth
       cycle after core resets, and random pixel and AXI4-Lite inputs. The
       one-access assertion of the SRAM wrappers must stay quiet while every
       clock gate is open. Then the power-up sequence and two checked frames
       in ``func``

Results
=======

All figures below come from the ``signoff run`` of run r35 at commit ccecf57,
whose RTL and testbench are those of the final database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Measured
     - Limit
   * - Bench runs passing
     - 11 of 11, 73 s
     - all, under 40 s of simulation
   * - ``quads_per_cycle``
     - 1.0
     - at least 1.0
   * - ``latency_cycles``
     - 1,058
     - at most 1,060
   * - Line coverage
     - 99.7%
     - 90%
   * - Branch coverage
     - 99.1%
     - 90%
   * - Mutants caught, all modules
     - 29 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 14 of 20

The survivors of that draw are mutants 12 and 95, which are studied below.
Mutant 90, a survivor of the draw of run r19, is studied after them.

Surviving mutants
=================

Mutants 12 and 95 were studied with a probe
copy of the bench that traces the line buffers, windows, distances, scores
and outputs, and with a random bench that compares the outputs of the original and the mutated RTL
over 305 seeds of short frames with gaps, stray beats and core resets in
mid-frame, in the flush and while idle. Neither changed an output in any
cycle, and both follow from the structure below, so no test can catch them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no output can change
   * - ``mfnr_ingress``, top flag of the pixel window, ``row == 2``
       becomes ``row == 0``
     - The flag changes on two beats only. At beat (2,0) the column of
       centre (0,511) was already replicated when it entered at beat (1,511),
       so both inputs of the centre multiplexer carry row 0. At beat (0,0) the
       change reaches only the window of centre (-2,511) and quad index
       -1,025, whose outputs are never valid.
   * - ``mfnr_line_buffer``, enable of the history gate stuck at 1
     - The history then fills in three cycles after a reset instead of three
       beats, so up to three stale write-backs happen on the first beats of
       the next frame. Each lands in a word whose row 0 is written again
       before any read needs it, and the rows -1 and -2 that it disturbs are
       replaced by top-border replication. The mutant also makes a read and
       a write meet on one bank, which the wrapper's assertion flags in
       simulation of the RTL, but mutants are simulated without assertions.
       A collision check in the testbench itself was tried in a scratch copy
       with hierarchical references to the ten wrappers. It failed all ten
       runs of the mutant (first at cycle 243, even banks of every line
       buffer) and passed the unchanged RTL, but it cannot stand. The sign-off
       design check refuses a bench that reaches inside the design, and the
       mutant runs simulate the flattened netlist, where the wrapper enables
       no longer exist and the macro pins carry only the write. The mutant
       stays listed as a survivor.

Mutant 90 of run r19 holds the reset of the first ``valid`` register of the
quad delay (``u_quad_delay``, ``rtl/mfnr_delay.sv`` line 31) at 1. That
delay's ``valid_out`` is unconnected (as in every ``mfnr_delay`` of the top
level, whose tags carry their own valid bit), so its ``valid`` registers only
open the clock gates of the next data stage, and a stale token carries stale
data down the chain ahead of every real beat, where no output reads it.

It was studied with a differential bench in a scratch copy, not kept in the
repository: the main bench drove the unchanged RTL and a renamed copy with
this mutation side by side, pulsed the core reset for single ``clk`` cycles
every N cycles (a quarter of the pulses skipped at random), so that the
mutation was excited, and compared every
output of the two copies at every edge (the AXI outputs on their valid
cycles). Over the ten tests of the bench, eight seeds each and N of 400,
1,000, 2,500 or 5,000 cycles or no pulses (400 runs, 12,516 pulses,
15.0 million edges and 533,216 output beats), the two copies were apart at
the mutated register on 339 edges and no output differed. A control copy
that inverts the first data stage of the same delay differed on its output
beats, so the comparison sees a change in that delay. The study is a
random search, not a proof, but it found no stimulus in which an output
changes, and the structure above says why. The mutant stays listed as a
survivor.

Project checks
==============

These scripts cover what ``signoff`` does not measure. Each was seen to fail
once on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Check
   * - ``scripts/four_state.sh``
     - Icarus run of the RTL in which no control output is X or Z after
       both resets, idle and with traffic
   * - ``scripts/scan_shift.sh``
     - Shift simulation of a known pattern through each of the eight chains
       of a stitched netlist, with the QN inversions of the chain
   * - ``scripts/vt_mix.tcl``
     - SLVT and RVT shares of the logic cells of a database
   * - ``scripts/clock_report.tcl``
     - Mean, minimum and maximum register arrival, skew and insertion of
       ``clk`` and ``aclk`` at SS and FF, and the difference of the means

Gate-level and logic checks
===========================

The full ``signoff run`` of the routed design (run r11) passed gate-level
simulation of all ten runs on the synthesized and the final netlist, from
three random starts and from all ones, equivalence of the final netlist with
the synthesized one (with ``scan_en`` at 0), the comparison with the RTL,
crossings, size and structure. An earlier run on the netlist after global
routing (run r08) proved 50,254 of 50,258 points of the RTL comparison and
covered four by 20,000 random cycles.

The shift simulation passed through all eight chains of the final database
(seven of 2,235 or 2,236 flip-flops on ``clk`` and one of 585 on ``aclk``),
and the Vt mix script gave 0.5% SLVT and 83.7% RVT of 113,980 logic cells.

Not yet run
===========

The ECO for the hold misses of run r11 did not finish its routing (run r12). Frames
of more than 16 rows and a ``FRAME_ROWS`` of 0 (4,096 rows) are not simulated
at block level. The output clamp at 4,095 cannot be reached by any input,
since the numerator is at most 4,095 times the denominator.
