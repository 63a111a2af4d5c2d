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
- ``make signoff`` with the settings of the ``Makefile`` (14 threads, ``FLOW_VARIANT=scan``).

Stages against the earlier runs
-------------------------------

Each stage that finished gave the figures that the records of the earlier runs hold, to the last digit, so the
flow repeats on this machine.

====================================================  =====================  =====================
figure                                                earlier run            this run
====================================================  =====================  =====================
hold misses before repair after the tree              8,221 (r09)            8,221
hold buffers after the tree                           16,791 (r09)           16,791
setup misses at global route                          69 (r10)               69
hold misses at global route                           1,734 (r10)            1,734
hold buffers added at global route                    2,142 (r10)            2,142
detailed route markers after iteration 0              23,382 (r10)           23,382
markers after iteration 1                             2,152 (r10)            2,152
markers after iteration 2                             1,173 (r10)            1,173
markers after the last iteration                      0 (r10)                0
ECO, before: worst setup, worst hold (ps)             +19.2, -6.8 (r15)      +19.2, -6.8
ECO, before: port registers worst at SS, over 45 ps   +88.8, 518 (r15)       +88.8, 518
ECO, after the clock edits: setup, hold (ps)          +17.0, -30.7 (r15)     +17.0, -30.7
ECO, after the clock edits: clock-pin slew at SS      62.0 ps, 5 (r15)       62.0 ps, 5
ECO route: markers after iteration 0                  23,749 (r15)           23,749
ECO, after the route: setup, hold (ps)                +14.8, -27.4 (r15)     +14.8, -27.4
ECO, after the route: port registers worst at SS      +68.3, 4 (r15)         +68.3, 4
ECO, after the route: clock-pin slew at SS            174.5 ps, 63 (r15)     174.5 ps, 63
ECO round 2: nets routed again                        1,414 (r15)            1,414
====================================================  =====================  =====================

Times at 14 threads, from the flow's logs: synthesis 7 min, floorplan 2 min, placement 16 min, the clock tree
14 min, global route and its repair 37 min, detailed routing 1 h 48 min (iteration 0 in 34 min, peak 38.4 GB);
3 h 5 min from the start of ``make signoff`` to the end of the route stage.

State when this record was written
----------------------------------

The ECO stage was in its second round (``eco: round 2, 1414 nets routed again``), 2 h 20 min after it started,
with the clock trim, the finishing steps, the views, ``signoff run`` and the project's own checks still to come.
No figure of the final database comes from this run yet.

The chain does not fit one working session of eight hours: the route, the ECO (2 h 45 min in run r15) and the
clock trim (3 h 45 min in run r17) each route the whole block, and the finishing steps, the views and the full
``signoff run`` take about one hour more. Each stage is keyed by the content of its inputs, so a later
``make signoff`` in the same clone takes up at the first stage that has not finished. The commits after 4d29f6a
change records and documents only, none of the stage inputs.
