==================================================================
r36: clean make signoff of ccecf57 in the project folder
==================================================================

What was run
------------

``make signoff`` at 14 threads in the project folder with an empty ``build/`` (linked to a new folder), at commit
ccecf57, from 05:08 to 07:46, in one ``make``: every stage from RTL to GDS, the views, the Vt report, the full
``signoff run`` and the own checks. Beside it ran the documents of runs r34 and r35, commits that change no stage
or sign-off input, and, from 06:26 to 06:44, the CI command on a fresh clone with an empty ``HOME`` (it passed).

.. code-block:: text

   stage            end      minutes
   synth            05:11    3
   floorplan        05:13    2
   place            05:21    8
   cts              05:32    11
   route            06:24    52
   eco              07:11    47
   vt               07:13    2
   final            07:18    5
   views, Vt report, signoff run and own checks to 07:46

The logs of every stage give r34's figures: 4,577 hold buffers after the tree, 149 at global route, 323 in the
ECO; the vt stage swaps the same five clock buffers and one logic cell, and reads the port registers from -39.1 to
+33.2 ps at SS. The views equal r34's, which are committed.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS sucrose_mfnr: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: bench_quads_per_cycle=1 bench_latency_cycles=1058 synth_cells=93929 die_area_um2=52488
            core_area_um2=49726 cell_area_um2=15045 wire_length_um=6.1527e+05 power_mw=100.46 period_ns=1
            setup_slack_ns=0.006858 hold_slack_ns=0.006201 timed_endpoints=83978 exceptions=1 excepted_endpoints=0

``lock`` passes (3 of 3); ``frozen`` reads N/A since the configuration freezes nothing. Every item and figure
equals r35's.

Own checks, all pass, with r35's figures: four-state (2,478 cycles, 1,024 output beats), scan shift (8 chains),
Vt mix (0.4% SLVT, 81.1% RVT), clock report (clk skew 110.6 ps at SS and 56.3 ps at FF, insertion 581.4 and
307.1 ps), Liberty check (SS and FF within 2.0 ps), LEF check (396 signal pins), and the scan_en report (16,400
endpoints; setup +2,013.7 ps SS, +2,429.9 ps FF; hold +61.6 ps SS, +27.2 ps FF).

Outcome
-------

A clean ``make signoff`` of main gives SIGNOFF PASS with every check and every own check.
