==================================================================
r28: clean make signoff of 12b7efd (the flow of r27)
==================================================================

What was run
------------

A fresh clone of commit 12b7efd, whose stage inputs are those of ee241d0 (run r27), with no ``build/`` and an
empty ``HOME``: ``make signoff`` at 14 threads from 07:01 to 09:27, 2 h 26 min 22 s, in one session. Beside it ran
the trials of run r29 (4 threads and less) and, from 08:03, the synthesis to tree stages of the next clean build.

.. code-block:: text

   stage            done at    minutes
   synth            07:05:18       4
   floorplan        07:06:50       2
   place            07:14:27       8
   cts              07:25:56      11
   route            08:15:40      50   (global route and repair, then the detailed route)
   eco              08:55:39      40   (repair, route of every net from its guide, extraction)
   vt               08:57:03       1
   final, views, Vt report, signoff run and own checks to 09:27:40

Repeatability
-------------

Every checkpoint equals r27's, which ran from r26's placed database in another clone: 2,968 hold buffers
inserted at the tree stage (4,342 in all), 567 at global route; router markers 23,689, 2,265, 1,187, 10 and 0
in the detailed route; the ECO's repair 217 hold buffers and 1 resized cell, its route from the guides 23,709,
2,211, 1,150, 26, 4, 4 and 0 markers; after the ECO +11.3 ps setup at SS and +7.8 ps hold at FF. So a clean
build from RTL repeats r26's first three stages, and the ECO's route from the guides repeated in two builds on
this machine. The views and the Vt mix report equal the committed ones (r27's).

Sign-off
--------

``signoff run`` inside ``make signoff``:

.. code-block:: text

   SIGNOFF PASS sucrose_mfnr: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  rebuilt      5 of 5 items passed
   PASS  clocks       16 of 16 items passed
   PASS  record       16 of 16 items passed
   figures: cell_area_um2=15045 power_mw=100.09 setup_slack_ns=0.01126 hold_slack_ns=0.007847 wire_length_um=6.0302e+05

``lock`` was not applicable because the clone sits outside the project's folder, as in r19. The own checks
passed: four-state (2,478 cycles, 1,024 output beats), scan shift (8 chains, 256 bits each), Vt mix (0.5% SLVT,
81.5% RVT), clock report, Liberty check (SS and FF within 2.0 ps) and LEF check (396 signal pins). The clock
report equals r27's:

.. code-block:: text

   clock corner registers      mean       min       max      skew  insertion
   clk   slow       15651     562.8     507.0     605.5      98.5      562.8
   clk   fast       15651     296.0     266.2     328.8      62.6      296.0
   aclk  slow         585     564.3     560.7     567.6       6.9      564.3
   aclk  fast         585     300.0     297.6     302.6       5.0      300.0

Against the targets of release 1.1, as r27: skew at SS met (98.5 ps), at FF missed (62.6 ps against 60); hold
buffers 5,126 against 5,000; cell area 15,045 um2 against 15,000; two full detailed routes; power 100.09 mW met;
the chain 2 h 26 min in one session, met.

Not run
-------

Idle power, run after the build from the project's folder with the idle-power script
(``scripts/idle_power.sh`` on this final database, 6 threads): 30.87 mW at SS and 31.09 mW at TT, 28.19 mW of it
the macros, 99.41% of pins annotated, 0 of 154 clock gates open in the window (r26: 30.89 and 31.11 mW).

Release run on this build, from the project's folder at commit a954fb8 (flow files equal to 12b7efd's, with
``build/`` pointing at this clone's build), 11:58 to 12:15:

.. code-block:: text

   signoff run signoff/sucrose_mfnr.toml --release --out build/signoff/release -j 12
   SIGNOFF PASS sucrose_mfnr: 31 passed; not applicable: frozen, antenna, levels
   (lock 3 of 3, rebuilt 5 of 5, slack 36 of 36, clocks 16 of 16, faults 6 of 6, record 16 of 16)

``--record`` was not run on this build; r27's record run wrote ``runs/signoff.csv`` from a build with the same
views and figures.
