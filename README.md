# Sucrose-MFNR

Sucrose-MFNR is the spatial burst merge engine of a smartphone camera SoC's raw
pipeline. It takes one Bayer quad per cycle from a reference frame and three
aligned alternate frames, weighs each alternate by its local distance from the
reference in units of the noise sigma, and returns one merged quad per cycle.
The block is a flat ASAP7 design at 1.0 GHz with ten SRAM macros.

![layout](doc/layout.png)

The picture shows the placement of the final database of run r27, the build
of release 1.1's flow at commit ee241d0, whose figures the clean build r28 of
release 1.1 repeats at every checkpoint; coloured by unit
(`make layout-image`). The ten macros stand in one row along the north edge
(the reference pair, the three alternate pairs, then the distance buffer's
column), with the datapath below them from the input pins on the west edge to
the output pins on the east edge.

## Targets and results

Run r19 is the clean rebuild of release 1.0: `make signoff` in a fresh clone
with an empty `build/`, which ran every stage from RTL to GDS, the views, the
full `signoff run` and the project's own checks at commit c59c5c1 (records in
`runs/`). Run r20 is `signoff run --release` on the same build. SS is 0.63 V
and 100 C, FF the fast corner.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS with 5% OCV | setup and hold met in both modes at SS, TT and FF with extracted wires: worst setup +15.8 ps (SS), worst hold +4.1 ps (FF) | r19, r20 | c59c5c1 |
| AXI4-Lite clock | 500 MHz, `clk` divided by two | aclk mean register arrival 14.6 ps after clk's at SS, 11.7 at TT and 7.6 at FF | r19 | c59c5c1 |
| Clock tree | port registers within 50 ps of the mean, clock-pin slew at most 60 ps | clk port registers at most 48.0 ps from the mean at SS, 35.2 at TT and 27.3 at FF (0 of 988 over), aclk port registers at most 5.0 ps; clock-pin slew at most 58.3 ps at TT; clk skew 230.4 ps at SS (`clocks` passes) | r19 | c59c5c1 |
| Uncertainty | 30 ps setup, 8 ps hold | in both SDC files, plus 20 ps between clk and aclk (`sdc` passes) | r19 | c59c5c1 |
| Throughput | 1 quad per cycle | 1.0 (`quads_per_cycle`, bench `workload`) | r19 | c59c5c1 |
| Latency | two quad rows plus at most 36 cycles (1,060) | 1,058 cycles (`latency_cycles`), L = 32 | r19 | c59c5c1 |
| Port budgets | 400 ps in, 450 ps out, 1.1 ns AXI | in both SDC files, against the mean register clock arrival (`sdc` passes) | r19 | c59c5c1 |
| Outline | 2:1 at 54% starting utilization | core 306.7 by 153.4 um, die 315.4 by 157.7 um; 54.2% at the floorplan, 61.5% routed | r03, r19 | c59c5c1 |
| Pin sides | pixels west, output east, AXI, clocks, resets and scan south | 218 west, 51 east, 127 south, no pin off its side (floorplan check, `make ci`); the LEF check passes on the release views | r19 | c59c5c1 |
| Signal layers | M1 to M7 | M2 to M7, no router marker, no judged DRC marker in the 103 windows that the deck ran | r19 | c59c5c1 |
| Static IR drop | 3% per rail | 6.0 mV (0.95%) on VDD, 5.9 mV on VSS, fed at the M7 pins | r19 | c59c5c1 |
| Power | no target | 101.2 mW on the workload at SS (estimate, typical macro views); viewfinder idle 30.6 mW at SS, 26.9 mW of it the macros' clock pins | r19, idle power | c59c5c1 |
| Vt mix | SLVT at most 35%, RVT at least 30% | 0.5% SLVT, 15.4% LVT, 84.1% RVT of 117,248 logic cells (`make vt-report`) | r19 | c59c5c1 |
| Size | about 50,000 cells | 93,929 cells after synthesis (ALTERNATES = 3), 117,248 logic cells in the final database | r19 | c59c5c1 |
| Coverage | 90% lines and branches | 99.7% lines, 99.1% branches | r19 | c59c5c1 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | r19 | c59c5c1 |

## Release 1.0

Release 1.0 is commit c59c5c1, tagged `v1.0`.

- A clean clone with an empty `build/` ran `make signoff` (run r19). Every
  stage from RTL to GDS, the hand-off views, the Vt mix report, the full
  `signoff run` (SIGNOFF PASS, 29 checks passed; lock, frozen, antenna,
  levels and faults not applicable) and the project's own checks
  (four-state, scan shift, Vt mix, clock report, Liberty check, LEF check)
  passed. The clone sat outside the project's folder, so that run had no
  locked limits to compare; `signoff lock` passed on it separately.
- `signoff run signoff/sucrose_mfnr.toml --release` on the same build (run
  r20): SIGNOFF PASS, 31 checks passed (frozen, antenna and levels not
  applicable), with the locked limits compared and every planted fault of
  the six own checks caught (`faults`, 6 of 6).
- The committed views in `views/` equal the ones built by r19 (`rebuilt`, 5
  of 5), and every figure that `runs/signoff.csv` records lies within 2% of
  r19's (`record`, 16 of 16).
- The chain takes about 12 hours on 14 threads, longer than one working
  session, so r19 ran in two sessions in one clone: the first stopped after
  the ECO; the second pulled c59c5c1 (records and documents only, so no stage
  key changed) and took up at the clock trim.
- Hand-off: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and
  the SDC of `func` and `shift` (`make views`), with the Vt mix report. The
  integration notes are in `doc/integration.rst`.
- To build release 1.0 again: `git checkout v1.0`, then `make signoff` with
  an empty `build/`. The tag keeps its own flow (`eco.tcl` with
  `eco_clock.tcl`, and `trim.tcl`).

Known issue of release 1.0: the clock trim does not repeat exactly on every
machine. A clean build of 05cdaaf at 14 threads on another machine of the
same kind repeated every stage through the ECO to the last digit, but the
trim's route from the guides gave 24,112 markers after its first iteration
(24,030 in r17 and r19) and ended at +15.0 ps setup and +4.0 ps hold (+15.8
and +4.1 in r19). The Liberty views and the Vt mix report of that build
differ slightly from the committed ones, so `rebuilt` failed there and the
run ended in SIGNOFF FAIL, with every other check passing. The cause is not
proven. Most likely the trim routes from guides made by an incremental global
route in a fresh session, where the installed OpenROAD orders some nets by
memory address (`runs/r21_trim_repeat.rst`).

## Release 1.1

Release 1.1 is commit 12b7efd, tagged `v1.1`. It recovers area and power of
release 1.0's clock tree without changing the function: the RTL and the
testbench are unchanged, and the tree is built to plan at its own stage with
no clock edit after routing.

- Run r28: a fresh clone of 12b7efd with an empty `build/` and `HOME` ran
  `make signoff` at 14 threads in 2 h 26 min, in one session: every stage
  from RTL to GDS, the views, the full `signoff run` (SIGNOFF PASS, 29 checks
  passed; lock, frozen, antenna, levels and faults not applicable) and every
  own check (four-state, scan shift through 8 chains, Vt mix, clock report,
  Liberty check, LEF check). `rebuilt` passed 5 of 5: the committed views
  equal the build (`runs/r28_clean_build.rst`).
- r28 repeats run r27, built in another clone, at every checkpoint: hold
  buffers at each stage, the router's markers of both detailed routes, slack
  and the views.
- `signoff run --release` on r28's build, from the project's folder at
  commit a954fb8 (flow files equal to 12b7efd's): SIGNOFF PASS, 31 checks
  passed (frozen, antenna and levels not applicable), with lock 3 of 3,
  `rebuilt` 5 of 5, `faults` 6 of 6 and `record` 16 of 16. `runs/signoff.csv`
  was written by `--record` on r27's build, whose views and figures r28
  repeats.
- To build it again: `git checkout v1.1`, then `make signoff` with an empty
  `build/`. To build release 1.0: `git checkout v1.0`, then `make signoff`;
  the tag keeps its own flow (`eco.tcl` with `eco_clock.tcl`, and
  `trim.tcl`).

What the flow of 1.1 does:

- The tree is balanced at the clock-tree stage (`flow/scripts/clock_balance.tcl`,
  the plan in the specification's clock tree section). After the tree
  builder, every gated branch is measured on placement parasitics and moved as
  a whole, late branches up a level and early ones behind delay buffers,
  for eight rounds. Ahead of the balance, every leaf whose registers span
  more than 60 um is split at its widest gap, and a leaf buffer far from its
  registers moves to their centre (`flow/scripts/post_cts.tcl`).
- The scan chains are stitched again after the tree, by leaf and arrival
  (`flow/scripts/scan_restitch.tcl`).
- Hold is repaired with the kit's delay cells `HB1xp67` to `HB4xp67` (RVT),
  which the platform's dont-use list bars (`flow/scripts/hold_cells.tcl`,
  run r25). Setup repair keeps them barred.
- The ECO (`flow/scripts/eco.tcl`) repairs setup and hold on extracted wires
  and routes every net again from its guide. Routing only the changed nets
  stopped twice on this block with DRT-1231 on pins of untouched flip-flops
  (run r23). The `vt` stage (`flow/scripts/eco_vt.tcl`) then swaps the
  slowest logic cell of each setup path under 5 ps at SS to a faster flavour,
  which keeps every wire. No clock edit follows routing.
- The views have a content stamp, so `make signoff` writes them once.

| Figure | Release 1.0 (r19, c59c5c1) | Release 1.1 (r28, 12b7efd) | Target of 1.1 |
|---|---|---|---|
| `clk` skew, largest minus smallest register arrival (clock report, final database) | 230.4 ps SS, 113.0 ps FF | 98.5 ps SS, 62.6 ps FF | met at SS (100); missed by 2.6 ps at FF (60) |
| `aclk` mean minus `clk` mean | +14.6 ps SS, +7.6 ps FF | +1.4 ps SS, +4.0 ps FF | met (20) |
| sign-off `clocks` | passes after two clock stages that follow routing | passes with the tree of the clock-tree stage: clock-pin slew at most 48.5 ps at TT, port registers at most 31.1 ps from the mean at SS; no clock edit after routing | met |
| hold buffers | about 20,500 | 5,126: scan 493, scan plus D 77, D 2,360, logic 2,088, macro inputs 108 (4,342 after the tree, 567 more at global route, 217 in the ECO) | missed by 126 (5,000) |
| `cell_area_um2` | 16,107.4 | 15,045 (15,045.4) | missed by 45 um2 (15,000); 1,062 um2 below 1.0 |
| workload power at SS | 101.2 mW | 100.09 mW | met |
| idle power (viewfinder idle, `make idle-power`'s script) | 30.61 mW SS, 30.69 mW TT | 30.87 mW SS, 31.09 mW TT, 28.19 mW of it the macros; 0 of 154 clock gates open | reported |
| setup and hold at sign-off | +15.8 ps, +4.1 ps | +11.3 ps, +7.8 ps | kept |
| Vt mix | 0.5% SLVT, 84.1% RVT | 0.5% SLVT, 81.5% RVT | kept |
| detailed routes in the chain | three full routes | two full routes (the ECO routes every net from its guide) | missed |
| clean `make signoff` at 14 threads | about 12 h over two sessions | 2 h 26 min in one session | met |

The misses, with their causes (records in `runs/`):

- Three tree plans were built to the end. r26 (031dd76, only the free leaves
  split) met the skew and hold-buffer targets (80.7 / 54.4 ps, 4,883) but
  failed `clocks` on 4 pins of one gated leaf (up to 60.9 ps at TT). r27
  and r28 (ee241d0, 12b7efd, every long leaf split) pass `clocks`; the 26
  gated splits cost 243 hold buffers and 18 ps of skew at SS, since
  registers that shared a leaf then share only the net above it. r30
  (2bc7d81: gated leaves moved, not split, and the ECO's hold buffers made
  smaller) reached 4,971 hold buffers and 14,858 um2 but failed sign-off
  hold by up to 7.8 ps on paths from input ports through the resized
  buffers, and its skew on extracted wires was 107.9 / 65.6 ps. Both of its
  changes were taken out again (dd423d4), so main's flow is release 1.1's.
- Hold buffers: on the tree stage's database the cost is the OCV derate on
  the part of two clock paths below their common point (see below), not
  the skew.
- Area: the hold buffers are almost all `HB4xp67`; sizing them down (r29,
  r30) takes the area to 14,858 um2 but must leave port-driven paths alone
  or time them as sign-off does.
- Two full routes: the ECO routes every net from its guide because the
  incremental route stopped on DRT-1231 (run r23); the cause is not proven.

Run r26 (a clean build of 031dd76) and run r27 (ee241d0 from r26's placed
database) are recorded in `runs/r26_release_1_1.rst` and
`runs/r27_every_leaf.rst`.

Why the hold buffers stay where they do: on the tree stage's database before
its hold repair, four in five of the FF hold endpoints under the 10 ps margin
would still miss with launch and capture at the same nominal arrival, and
without the constraints' 5% OCV derates only 69 register endpoints of 2,695
would miss (`scripts/hold_study.tcl`, run r23). The cost is the derate on the
part of two clock paths below their common point, since each gated branch
has a subtree of its own from high in the tree. The delay cells (r25) cut the
count by about two fifths for the same tree, not the cause.

## Closed and open

Closed for release 1.0: every target in the first table, and every check of
`signoff run` and `--release`. Nothing stands in `signoff/pending`.

Closed for release 1.1 (tag `v1.1`, run r28): one clean `make signoff` in one
session with SIGNOFF PASS and every own check, `clk` skew at SS, the `aclk`
offset, `clocks` with no clock edit after routing, workload power, and the
chain's time. Listed misses of 1.1 (see Release 1.1): `clk` skew at FF (62.6
against 60 ps), hold buffers (5,126 against 5,000), cell area (15,045 against
15,000 um2), and one full route with an incremental ECO route (two full
routes). The views in `views/` and
`runs/signoff.csv` are release 1.1's (built by r27, equal in r28); the views
of release 1.0 are in tag `v1.0`.

Open, or checked less than in full:

- The DRC deck runs on 103 of the die's 512 windows, the sample that the
  sign-off command draws; the rest of the layout was not run through it.
- The kit has no LVS deck: the GDS's metal and vias are traced to the cell
  pins, and no device is extracted.
- The macro views are typical only: paths through them carry a 10% derate,
  and their power is an estimate.
- The Liberty views carry no OCV derate on their setup and hold arcs; the SoC
  must add about 5% of the path at the block's ports or time the block flat
  (`doc/integration.rst`, Timing views).
- The final netlist is proved equal to the RTL at 50,254 of 50,258 compare
  points, with `scan_en` at 0 and the scan outputs left out. The next states
  of four registers (bit 19 of a first-stage partial sum of the accumulator
  at each position) rest on 64 random runs of 20,000 cycles with no
  difference.
- Coverage misses two lines (`rtl/mfnr_ingress.sv` lines 129 and 130) and
  two branches (the case at `rtl/mfnr_ingress.sv` line 129 and the condition
  at `rtl/mfnr_normalize.sv` line 173).
- Three mutants survive, and no test catches them. Two were studied, and
  no output can change. The third, mutant 90 of r19's draw (the reset of
  the first `valid` register of the quad delay stuck at 1), was studied by
  a random differential bench only: 400 runs with single-cycle core resets
  and no output differed (`doc/verification.rst`, Surviving mutants).
- The gate-level benches in `scripts/` repeat the DUT hookup of the main
  bench.
- The chain of release 1.0 takes about 12 hours on 14 threads, longer than
  one working session, and relies on the content-keyed stages to resume.
- On this OpenROAD build `repair_timing` stops with RSZ-0074 on a routed
  database whose guides are loaded, so the ECO detaches the signal wires
  during the repair. The cause of the router's DRT-1231 on untouched pins in
  the incremental ECO route is most likely its access points among kept
  wires; it was not proven (run r23).
- The stage keys hash the tool versions as printed, not the binaries, and
  not the sign-off procedures that the SDC sources.

## Status

The signed-off releases are 1.0 (tag `v1.0`) and 1.1 (tag `v1.1`, commit
12b7efd, run r28). Main's flow is release 1.1's. The trial of run r30 (gated
leaves moved, hold buffers sized in the ECO) failed sign-off on hold at input
ports and was taken out of main; it is the starting point for the area and
hold-buffer misses.

`ALTERNATES` stays at 3. ALTERNATES = 2 would come nearer the estimate of
50,000 cells (75,568), but it drops one frame of the burst and two of the ten
macros that the requirements fix (run r02).

The RTL is frozen at commit 8a71ce1. A later change to `rtl/` needs a reason
from a report, a review or a failing test.

The block is one level, so flat timing is the block's own timing and needs no
separate script.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `sucrose_mfnr` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | stimulus and expected quads written by `model/make_cases.py` |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | flow settings and the floorplan, pin, grid, scan, clock-tree and repair hooks |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes, review table, verification |
| `runs/` | table of flow runs and a record of each run that decided something |

## Building and testing

The project needs the machine's EDA tools on `PATH`: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`, `openroad`, `yosys`
with `read_slang`, Verilator, Icarus Verilog and KLayout, and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the four-state reset check, the flow through global placement, the floorplan check and `signoff run --early` on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages; each reruns only when the content of its inputs changes. `cts` balances the gated branches and stitches the chains again |
| `make eco` | one round of setup and hold repair on the extracted wires of the routed database, then a detailed route of every net from its guide, written as `5_4_eco.odb` |
| `make vt` | setup paths under 5 ps at SS on the ECO's extracted wires get faster threshold-voltage cells, with no wire changed, written as `5_5_eco_vt.odb`; `final` takes it |
| `make signoff` | every stage to GDS, the full `signoff run` and the project's own checks |
| `make views` | the hand-off views: GDS, LEF, per-corner Liberty, netlist, SPEF and SDC, written again only when the final database or a view input changes |
| `make layout-image` | the layout picture, placement coloured by unit with the macros named |
| `make liberty-check`, `lef-check` | the SS and FF Liberty views against the flat timing of the routed block, and the LEF against the pin plan and the die |
| `make vt-report` | the Vt mix by unit, with leakage by Vt class at SS and TT |
| `make idle-power` | power at SS and TT with both clocks running and no input, from a gate-level simulation of the routed netlist |
| `scripts/hold_study.tcl` | hold endpoints of a database before hold repair, split by nominal clock skew; `HOLD_DERATE=0` and `HOLD_MARGIN` give what-ifs (run r23) |

`build/` holds every result and is never committed.
