# Sucrose-MFNR

Sucrose-MFNR is the spatial burst merge engine of a smartphone camera SoC's raw
pipeline. It takes one Bayer quad per cycle from a reference frame and three
aligned alternate frames, weighs each alternate by its local distance from the
reference in units of the noise sigma, and returns one merged quad per cycle.
The block is a flat ASAP7 design at 1.0 GHz with ten SRAM macros.

![layout](doc/layout.png)

The picture shows the placement of the final database of run r27, the build
of release 1.1's flow at commit ee241d0, coloured by unit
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

## Release 1.1, in progress

Release 1.1 recovers the area and power of the clock tree of 1.0 without
changing the function. The RTL and the testbench are unchanged. In main:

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

Run r26 is a clean `make signoff` of commit 031dd76 (a fresh clone, empty
`build/` and `HOME`, 14 threads): 2 h 20 min from RTL to the end of the own
checks, in one session, with no file changed during the run
(`runs/r26_release_1_1.rst`). Its `signoff run` ended in SIGNOFF FAIL on two
checks. `rebuilt` failed because the committed views were still r23's; this
build's views are now in `views/`. `clocks` failed on 4 of 16,236 register
clock pins over the 60 ps slew limit at TT (60.1 ps to 60.9 ps), all on one
leaf of a gated quad-delay branch whose buffer sat 46 um from its far
registers. Every other check and every own check passed. Commit ee241d0
applies the leaf split of r24 to every leaf, gated or free; its build is run
r27 (below). Release 1.1 is not signed off or tagged, and release 1.0 remains
the signed-off design.

| Figure | Release 1.0 (r19, c59c5c1) | r26 (031dd76) | Target of 1.1 |
|---|---|---|---|
| `clk` skew, largest minus smallest register arrival | 230.4 ps SS, 113.0 ps FF | 80.7 ps SS, 54.4 ps FF (clock report, final database) | met |
| `aclk` mean minus `clk` mean | +14.6 ps SS, +7.6 ps FF | -2.5 ps SS, +1.7 ps FF | met |
| sign-off `clocks` | passes after two clock stages that follow routing | fails: 4 clock pins over 60 ps of slew at TT, worst 60.9 ps; port registers pass (at most 29.8 ps from the mean); no clock edit after routing | missed |
| hold buffers | about 20,500 | 4,883: scan 539, scan plus D 57, D 2,405, logic 1,778, macro inputs 104 (3,981 after the tree, 639 at global route, 263 in the ECO) | met |
| `cell_area_um2` | 16,107.4 | 15,015 (15,015.5) | missed by 15.5 um2 (15,000) |
| workload power at SS | 101.2 mW | 100.01 mW; idle 30.89 mW at SS, 31.11 mW at TT | met |
| setup and hold at sign-off | +15.8 ps, +4.1 ps | +9.8 ps, +6.1 ps | kept |
| detailed routes in the chain | three full routes | two full routes (the ECO routes every net from its guide) | missed |
| clean `make signoff` at 14 threads | about 12 h over two sessions | 2 h 20 min in one session | met |

Run r27 built commit ee241d0 (every long leaf split) in the clone of r26,
which kept r26's synthesis, floorplan and placement, since their stage keys
are the same: the tree, both routes, the ECO, the views and `signoff run`
(`runs/r27_every_leaf.rst`). `clocks` now passes: the worst register clock
pin is at 48.5 ps at TT (0 of 16,236 over 60 ps) and every port register is
within 31.1 ps of the mean. The 26 new leaves of gated branches cost 243 hold
buffers and 30 um2 on the final database.

| Figure | r27 (ee241d0) | Target of 1.1 |
|---|---|---|
| `clk` skew, largest minus smallest register arrival | 98.5 ps SS, 62.6 ps FF (clock report, final database; 68.6 and 50.5 ps at the tree stage) | met at SS, missed by 2.6 ps at FF (60) |
| `aclk` mean minus `clk` mean | +1.4 ps SS, +4.0 ps FF | met |
| sign-off `clocks` | passes: clock-pin slew at most 48.5 ps at TT; port registers at most 31.1 ps from the mean at SS, 27.0 at TT, 24.1 at FF; no clock edit after routing | met |
| hold buffers | 5,126: scan 493, scan plus D 77, D 2,360, logic 2,088, macro inputs 108 (4,342 after the tree, 567 more at global route, 217 in the ECO) | missed by 126 (5,000) |
| `cell_area_um2` | 15,045 (15,045.4) | missed by 45 um2 (15,000) |
| workload power at SS | 100.09 mW | met |
| setup and hold at sign-off | +11.3 ps, +7.8 ps | kept |
| detailed routes in the chain | two full routes | missed |
| chain | not a clean build: stages up to placement from r26 | to be run clean |

On r27's build, with its views committed (fb2255f), `signoff run --record`
gave SIGNOFF PASS with 29 checks passed (lock 3 of 3, `rebuilt` 5 of 5;
`runs/signoff.csv` written), and `signoff run --release` on the same build gave SIGNOFF PASS with 31
checks passed (frozen, antenna and levels not applicable; `faults` 6 of 6,
`record` 16 of 16).
Release 1.1 is not tagged yet: its done-when asks for one clean `make
signoff` from RTL in one session, and r27 took synthesis, floorplan and
placement from r26's clone. That run (about 2 h 25 min, going by r26) is the
next step; if it passes, `v1.1` goes on its commit.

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

Open for release 1.1 (run r27): a clean `make signoff` of the commit from RTL
in one session (r27 reused r26's first three stages), then the tag `v1.1`;
`clk` skew at FF on the final database (62.6 ps against 60 ps); hold buffers
(5,126 against 5,000; r26 had 4,883 before its gated leaves were split); cell
area (15,045 against 15,000 um2); and one full route with an incremental ECO
route (the ECO still routes every net from its guide, so the chain holds two
full routes). The views in `views/` and `runs/signoff.csv` are r27's; the
signed-off views of release 1.0 are in tag `v1.0`.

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

The tagged, signed-off release is 1.0: the clock trim of run r17 on the ECO
of run r15. Main holds the flow of release 1.1, whose build r27 passes
`signoff run`, `--record` and `--release` but is not yet a
clean build from RTL.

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
