================================================
r19: rebuild from a clean clone for the release
================================================

Purpose
-------

Release 1.0 needs ``make signoff`` to end in SIGNOFF PASS in a clean clone with an empty ``build/``, and then
``signoff run --release``. The earlier results were gone with the machine that held them, so this run rebuilds
everything from committed files.

Setup
-----

- A clone of commit 4d29f6a, with no ``build/`` folder, on a new machine of the same kind (15 cores, 47 GB).
- ``make signoff`` with the settings of the ``Makefile`` (14 threads, ``FLOW_VARIANT=scan``). The session that
  started it stopped after the ECO stage had written its database and its stamp.
- In the next session the clone was brought to commit c59c5c1 by ``git pull``; the commits between change records
  and documents only, so every stage key stayed as it was. ``make signoff`` was started again and took up at the
  clock trim.

Stages against the earlier runs
-------------------------------

Each stage that finished gave the figures that the records of the earlier runs hold, to the last digit, so the
flow repeats on this machine.

====================================================  ======================  ================
figure                                                earlier run             this run
====================================================  ======================  ================
hold misses before repair after the tree              8,221 (r09)             8,221
hold buffers after the tree                           16,791 (r09)            16,791
setup misses at global route                          69 (r10)                69
hold misses at global route                           1,734 (r10)             1,734
hold buffers added at global route                    2,142 (r10)             2,142
detailed route markers after iteration 0              23,382 (r10)            23,382
markers after iteration 1                             2,152 (r10)             2,152
markers after iteration 2                             1,173 (r10)             1,173
markers after the last iteration                      0 (r10)                 0
ECO, before: worst setup, worst hold (ps)             +19.2, -6.8 (r15)       +19.2, -6.8
ECO, before: port registers worst at SS, over 45 ps   +88.8, 518 (r15)        +88.8, 518
ECO, after the clock edits: setup, hold (ps)          +17.0, -30.7 (r15)      +17.0, -30.7
ECO, after the clock edits: clock-pin slew at SS      62.0 ps, 5 (r15)        62.0 ps, 5
ECO route: markers after iteration 0                  23,749 (r15)            23,749
ECO, after the route: setup, hold (ps)                +14.8, -27.4 (r15)      +14.8, -27.4
ECO, after the route: port registers worst at SS      +68.3, 4 (r15)          +68.3, 4
ECO, after the route: clock-pin slew at SS            174.5 ps, 63 (r15)      174.5 ps, 63
ECO round 2: nets routed again                        1,414 (r15)             1,414
ECO, at the end: setup, hold (ps)                     +14.8, +0.4 (r15)       +14.8, +0.4
ECO, at the end: port registers worst at SS           +68.3, 4 (r15)          +68.3, 4
ECO, at the end: clock-pin slew at SS                 174.9 ps, 61 (r15)      174.9 ps, 61
trim: registers moved, own leaves or branches         12, 12 (r17)            12, 12
trim: hold buffers, first and second round            53, 22 (r17)            53, 22
trim route: markers after iteration 0                 24,030 (r17)            24,030
trim, after the route: setup, hold (ps)               +15.8, -2.9 (r17)       +15.8, -2.9
trim second round: markers after iteration 0          279 (r17)               279
trim, at the end: setup, hold (ps)                    +15.8, +4.1 (r17)       +15.8, +4.1
trim, at the end: port registers worst at SS          -48.0, 4 (r17)          -48.0, 4
trim, at the end: clock-pin slew at SS                64.4 ps (r17)           64.4 ps
sign-off: worst setup, worst hold (ps)                +15.8, +4.1 (r18)       +15.8, +4.1
sign-off: port registers at SS, clock-pin slew at TT  48.0 ps, 58.3 ps (r18)  48.0 ps, 58.3 ps
sign-off: workload power at SS                        101.2 mW (r18)          101.2 mW
====================================================  ======================  ================

Times at 14 threads, from the flow's logs: synthesis 7 min, floorplan 2 min, placement 16 min, the clock tree
14 min, global route and its repair 37 min, detailed routing 1 h 48 min (iteration 0 in 34 min, peak 38.4 GB);
3 h 5 min from the start of ``make signoff`` to the end of the route stage. The ECO took 3 h 17 min (its second
round 1 h 22 min), the clock trim 3 h 35 min (the route from the guides 1 h 40 min at a peak of 40.9 GB, the second
round's route 1 h 19 min at a peak of 43.2 GB) and the finishing stage 13 min. The views and the Vt mix report took
about 15 min and ``signoff run`` at 14 jobs 42 min (2,541 s for its longest check, ``routing``).


Sign-off and the project's own checks
-------------------------------------

``make signoff`` ended with ``signoff run`` in SIGNOFF PASS (29 checks passed; lock, frozen, antenna, levels and
faults not applicable) and every own check passing, about 11 h 40 min of work in all over the two sessions.

.. code-block:: text

   SIGNOFF PASS sucrose_mfnr: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   four_state: PASS 2478 cycles checked, 1024 output beats
   scan_shift: PASS 8 chains, 256 bits each, after 2492 shift edges
   vt_mix: PASS SLVT 0.5% (at most 35%), RVT 84.1% (at least 30%)
   clock_report: slow aclk - clk mean arrival +14.6 ps, within 20 ps
   clock_report: fast aclk - clk mean arrival +7.6 ps, within 20 ps
   liberty_check: PASS SS within 2.0 ps
   liberty_check: PASS FF within 2.0 ps
   lef_check: PASS 396 signal pins

- The clone lay outside the project's folder, so ``lock`` had no locked limits to compare. ``signoff lock`` in the
  clone then passed (0 of 1 locked files missing or changed), and the release run below compared them.
- ``rebuilt``: the committed views equal the ones that this build wrote. The own checks wrote the views a second
  time (``liberty-check`` depends on ``views``, which has no stamp), 12 min of repeated work; ``signoff run --only
  rebuilt`` on the second set passed too.
- The mutants check drew a new set on the RTL of 8a71ce1: 29 of 30 and 18 of 20 caught. The survivors 12 and 95
  are the two studied before; survivor 90 was studied in this session (``doc/verification.rst``).
- The clock report of the final database gave clk 538.8 ps mean at SS (skew 230.4 ps) and 282.7 ps at FF (skew
  113.0 ps), and aclk 553.4 and 290.3 ps. The sign-off clock check gave 375.2 ps for clk and 386.9 ps for aclk at
  TT.
- ``make idle-power`` on this final database gave 30.61 mW at SS and 30.69 mW at TT (``doc/integration.rst``, Idle
  power).
- The layout picture drawn from this GDS with ``scripts/layout_image.py`` equals ``doc/layout.png`` byte for byte.

Release run (r20)
-----------------

``signoff run signoff/sucrose_mfnr.toml --release --out build/signoff/release -j 10`` on the same build, started when
``make signoff``'s own run ended (1 h 12 min, beside the own checks), with the clone's parent folder given a link
to the project's locked files:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 1025 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sucrose_mfnr: 31 passed; not applicable: frozen, antenna, levels

Each planted fault failed its own check: ``moved_pin`` (lef_check: FAIL), ``unreset_out_eof`` (four_state: FAIL
out_eof is unknown), ``slvt_everywhere`` (vt_mix: FAIL SLVT share), ``slow_aclk_root`` (clock_report: FAIL aclk and
clk mean arrivals differ), ``shifted_setup`` (liberty_check: FAIL SS the view and the flat timing differ) and
``broken_chain`` (scan_shift: FAIL chain 3). The figures equal r19's.
