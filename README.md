# Sucrose-MFNR

Sucrose-MFNR is the spatial burst merge engine of a smartphone camera SoC's raw
pipeline. It takes one Bayer quad per cycle from a reference frame and three
aligned alternate frames, weighs each alternate by its local distance from the
reference in units of the noise sigma, and returns one merged quad per cycle.
The block is a flat ASAP7 design at 1.0 GHz with ten SRAM macros.

![layout](doc/layout.png)

The picture shows the placement of the final database of run r23, the first
routed build of release 1.1 (not signed off), coloured by unit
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
  for eight rounds.
- The scan chains are stitched again after the tree, by leaf and arrival
  (`flow/scripts/scan_restitch.tcl`).
- The ECO (`flow/scripts/eco.tcl`) repairs setup and hold on extracted wires
  and routes every net again from its guide. Routing only the changed nets
  stopped twice on this block with DRT-1231 on pins of untouched flip-flops
  (run r23). The new `vt` stage (`flow/scripts/eco_vt.tcl`) then swaps the
  slowest logic cell of each setup path under 5 ps at SS to a faster flavour,
  which keeps every wire. No clock edit follows routing.
- The views have a content stamp, so `make signoff` writes them once.

Run r23 built main in one session on a fresh machine, from a clean checkout
of 574c521 to the sign-off run, in 3 h 41 min at 14 threads (two aborted ECO
runs included; `runs/r23_release_1_1.rst`). The ECO's script and the `vt`
stage changed during that run (commit 7c73336), so it was not one unchanged
`make signoff`. Its `signoff run --record` ended in SIGNOFF FAIL on `clocks`
alone: 12 of 16,236 register clock pins are over the 60 ps slew limit at TT
(worst 69.7 ps), on four long leaf nets of the free-register tree. Every other
check and every own check passed. Release 1.1 is therefore not signed off or
tagged, and release 1.0 remains the signed-off design.

| Figure | Release 1.0 (r19, c59c5c1) | Main (r23, 7c73336) | Target of 1.1 |
|---|---|---|---|
| `clk` skew, largest minus smallest register arrival | 230.4 ps SS, 113.0 ps FF | 87.0 ps SS, 57.3 ps FF (clock report, final database) | met |
| `aclk` mean minus `clk` mean | +14.6 ps SS, +7.6 ps FF | -4.9 ps SS, -0.5 ps FF | met |
| sign-off `clocks` | passes after two clock stages that follow routing | fails: 12 clock pins over 60 ps of slew at TT, worst 69.7 ps; port registers pass (at most 33.5 ps from the mean); no clock edit after routing | missed |
| hold buffers | about 20,500 | 8,652: scan 780, scan plus D 139, D 3,967, logic 3,293, macro inputs 473 (5,953 after the tree, 1,461 at global route, 1,238 in the ECO) | missed (5,000) |
| `cell_area_um2` | 16,107.4 | 15,149.2 | missed (15,000) |
| workload power at SS | 101.2 mW | 100.52 mW; idle 30.86 mW at SS, 31.05 mW at TT | met |
| setup and hold at sign-off | +15.8 ps, +4.1 ps | +10.4 ps, +4.5 ps | kept |
| detailed routes in the chain | three full routes | two full routes (the ECO routes every net from its guide) | missed |
| chain at 14 threads | about 12 h over two sessions | 3 h 41 min in one session, with reservations (above) | met, to be repeated with a clean `make signoff` |

After r23, main's clock-tree stage also splits the long leaves of the free
registers at their widest gap and moves each leaf buffer of that tree to its
registers (`flow/scripts/post_cts.tcl`, run r24). Taken through the route
stage in a scratch folder, its routed database before the ECO has no
register clock pin over 60 ps at TT (worst 57.3 ps, on the flow's own
extraction; r23's read 13 over, and the same reading on r23's final
database equals the sign-off check). It costs hold buffers: 6,192 after the
tree and 7,856 at global route (5,953 and 7,414 in r23). No ECO or sign-off
run was made with it, so the views and records in main are still r23's and a
build of main will differ from them.

Why the hold buffers stay: on the tree stage's database before its hold
repair, four in five of the FF hold endpoints under the 10 ps margin would
still miss with launch and capture at the same nominal arrival, and without
the constraints' 5% OCV derates only 69 register endpoints of 2,695 would
miss (`scripts/hold_study.tcl`, run r23). The cost is the derate on the part
of two clock paths below their common point, since each gated branch has a
subtree of its own from high in the tree. Hanging the gates of linked
registers from one low tree net, shallower gated branches, and a hold margin
set from the measured difference between the flow's extraction and sign-off's
are the next steps; none was tried.

## Closed and open

Closed for release 1.0: every target in the first table, and every check of
`signoff run` and `--release`. Nothing stands in `signoff/pending`.

Open for release 1.1 (run r23): sign-off `clocks` (12 clock pins over the
slew limit at TT; the fix of r24 routes with none over, not yet signed off), hold buffers (8,652 against 5,000), cell area (15,149.2
against 15,000 um2), and one full route with an incremental ECO route (two
full routes). `signoff run --release` was not run on r23, and a clean
`make signoff` of the current main on another machine is still to be run.
The views in `views/` and the records in `runs/signoff.csv` are r23's, the
build of main; the signed-off views of release 1.0 are in tag `v1.0`.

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

The signed-off database is release 1.0's: the clock trim of run r17 on the
ECO of run r15. Main holds the flow of release 1.1, which was run to sign-off
in run r23 and fails only `clocks`.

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
