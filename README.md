# Sucrose-MFNR

Sucrose-MFNR is the spatial burst merge engine of a smartphone camera SoC's raw
pipeline. It takes one Bayer quad per cycle from a reference frame and three
aligned alternate frames, weighs each alternate by its local distance from the
reference in units of the noise sigma, and returns one merged quad per cycle.
The block is a flat ASAP7 design at 1.0 GHz with ten SRAM macros.

![layout](doc/layout.png)

The picture shows the placement of the final database of run r34, coloured
by unit (`make layout-image`). The ten macros stand in one row along the north
edge (the reference pair, the three alternate pairs, then the distance
buffer's column), with the datapath below them from the input pins on the
west edge to the output pins on the east edge.

## Targets and results

Run r36 is a clean `make signoff` of commit ccecf57 with an empty `build/`:
every stage from RTL to GDS, the views, the full `signoff run` and every own
check, in one `make`. It ends in SIGNOFF PASS, and every own check passes.
Runs r34 (the first clean build of this flow) and r35 (`make signoff` in r34's
build once its views were committed) gave the same figures. The table gives
r36's figures (records in `runs/`). SS is 0.63 V and 100 C, FF the fast
corner.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS with 5% OCV | setup and hold met in both modes at SS, TT and FF with extracted wires: worst setup +6.9 ps (SS), worst hold +6.2 ps (FF) | r36 | ccecf57 |
| AXI4-Lite clock | 500 MHz, `clk` divided by two | `aclk` mean register arrival 10.0 ps after `clk`'s at SS and 7.0 ps at FF (clock report) | r36 | ccecf57 |
| Clock tree | port registers within 50 ps of the mean, clock-pin slew at most 60 ps | 989 `clk` port registers within 39.1 ps of the mean at SS, 32.1 ps at TT and 33.7 ps at FF; clock-pin slew at most 57.8 ps at TT | r36 | ccecf57 |
| Clock skew | at most 100 ps at SS and 60 ps at FF | missed at SS: 110.6 ps; 56.3 ps at FF (clock report) | r36 | ccecf57 |
| Uncertainty | 30 ps setup, 8 ps hold | in both SDC files, plus 20 ps between `clk` and `aclk` (`sdc` passes) | r36 | ccecf57 |
| Throughput | 1 quad per cycle | 1.0 (`quads_per_cycle`, bench `workload`) | r36 | ccecf57 |
| Latency | two quad rows plus at most 36 cycles (1,060) | 1,058 cycles (`latency_cycles`), L = 32 | r36 | ccecf57 |
| Port budgets | 400 ps in, 450 ps out, 1.1 ns AXI, 2.0 ns of 5.0 ns for `scan_*` in `shift` (`scan_en` included) | in both SDC files, against the mean register clock arrival (`sdc` passes); paths from `scan_en` in `shift` (`make scan-en-report`): 16,400 endpoints reached, each with a setup and a hold check; worst setup +2,013.7 ps at SS and +2,429.9 ps at FF, worst hold +61.6 ps at SS and +27.2 ps at FF | r36 | ccecf57 |
| Outline | 2:1 at 54% starting utilization, die at most 52,500 um2 | core 315.4 by 157.7 um, die 324.0 by 162.0 um (52,488 um2); 53.5% at the start of placement (floorplan check on r36's `2_floorplan.odb`) | r36 | ccecf57 |
| Pin sides | pixels west, output east, AXI, clocks, resets and scan south | 218 west, 51 east, 127 south, no pin off its side (floorplan check on r36); the LEF check passes on the views | r36 | ccecf57 |
| Signal layers | M1 to M7 | M2 to M7, no router marker, no judged DRC marker in the 113 windows that the deck ran | r36 | ccecf57 |
| Static IR drop | 3% per rail | 13.1 mV (2.08%), fed at the M7 pins | r36 | ccecf57 |
| Power | no target | 100.46 mW on the workload at SS (estimate, typical macro views) | r36 | ccecf57 |
| Vt mix | SLVT at most 35%, RVT at least 30% | 0.4% SLVT, 81.1% RVT (`make vt-report`) | r36 | ccecf57 |
| Size | about 50,000 cells | 93,929 cells after synthesis (ALTERNATES = 3), 101,020 logic cells in the final database | r36 | ccecf57 |
| Coverage | 90% lines and branches | 99.7% lines, 99.1% branches | r36 | ccecf57 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | r36 | ccecf57 |


## Closed and open

Closed: every target in the table above that is not marked missed, and
every check of r36's `signoff run`. `signoff/pending` is empty.

Listed misses, with their causes (records in `runs/`):

- `clk` skew, largest minus smallest register arrival: 110.6 ps at SS
  against the specification's 100 ps (clock report on r36's final
  database). The tree of the larger core has longer branches, and the tree
  stage balances them on placement parasitics; the latest register at SS is
  not a port register, and no step after the tree moves it.
- Hold buffers 5,458 and cell area 15,045 um2 (r36), against release 1.1's goals
  of 5,000 and 15,000 um2 (5,126 and 15,045 in release 1.1). The OCV derate
  below the common point of two clock paths sets most of them (run r23), and
  the flow now also repairs hold on the scan enable and the chains.
- The ECO routes every net again from its guide, a second full detailed
  route, because routing only the changed nets stopped on DRT-1231 (run r23).

Open, or checked less than in full:

- `frozen` reads N/A: the sign-off configuration freezes no file.
- The DRC deck runs on 113 of the die's 561 windows, the sample that the
  sign-off command draws; the rest of the layout was not run through it.
- The kit has no LVS deck: the GDS's metal and vias are traced to the cell
  pins, and no device is extracted.
- The macro views are typical only: paths through them carry a 10% derate,
  and their power is an estimate.
- The Liberty views carry no OCV derate on their setup and hold arcs; the SoC
  must add about 5% of the path at the block's ports or time the block flat
  (`doc/integration.rst`, Timing views).
- The final netlist is proved equal to the synthesized netlist with
  `scan_en` at 0 and the scan outputs left out: 16,236 of 16,236 registers,
  92 outputs and 1,262 macro inputs (r36).
- Coverage misses two lines (`rtl/mfnr_ingress.sv` lines 129 and 130) and
  two branches (the case at `rtl/mfnr_ingress.sv` line 129 and the condition
  at `rtl/mfnr_normalize.sv` line 173).
- Two mutants of r36's draw survive (12 and 95), and no test catches them.
  Both were studied, and no output can change. A third, mutant 90 of r19's
  draw (the reset of the first `valid` register of the quad delay stuck at
  1), was studied by a random differential bench only: 400 runs with
  single-cycle core resets and no output differed (`doc/verification.rst`,
  Surviving mutants).
- The bench runs the block with `ALTERNATES` = 3 only. The shift test was also
  run on a scratch build with `ALTERNATES` = 2 (bench, model and cases changed
  for it), which is not kept.
- The gate-level benches in `scripts/` repeat the DUT hookup of the main
  bench.
- On this OpenROAD build `repair_timing` stops with RSZ-0074 on a routed
  database whose guides are loaded, so the ECO detaches the signal wires
  during the repair. The router's DRT-1231 on untouched pins in an
  incremental ECO route is most likely due to its access points among kept
  wires; it was not proven (run r23).
- The ECO judges its clock moves on the route stage's wires, in which an
  edited clock net keeps its old wires; the vt stage then corrects late port
  registers on the ECO's own extraction, by Vt only, so a branch that a faster
  Vt can't bring in would stay late.
- The stage keys hash the tool versions as printed, not the binaries, and
  not the sign-off procedures that the SDC sources.

## Releases

| Release | Commit | Sign-off | What changed |
|---|---|---|---|
| 1.0 (tag `v1.0`) | c59c5c1 | r19, r20 | first signed-off layout, with a clock trim after routing |
| 1.1 (tag `v1.1`) | 12b7efd | r28, r31 | the clock tree balanced at its own stage, no clock edit after routing |
| main | ccecf57 | r36 (r34, r35) | `scan_en` timed in `shift`; the outline sized on the netlist with its scan flops; the SRAM wrapper's assertion applies outside `shift`; late clock drivers moved up in the ECO, and late port registers given faster clock buffers in the vt stage |

To build a release again, check out its commit and run `make signoff` with an
empty `build/`. The clock trim of 1.0 (`trim.tcl`, `eco_clock.tcl`) runs only
in that commit's flow; later layouts do not need it, and the copies in
`flow/retired/` are read by no stage.

## Status

The signed-off releases are 1.0 (commit c59c5c1, tag `v1.0`) and 1.1
(commit 12b7efd, tag `v1.1`, run r28). Main's layout is signed off by the
clean `make signoff` of run r36 (commit ccecf57), with no release tag.
`views/` are r34's, which r36 rebuilt to the byte; `runs/signoff.csv` was
written by `signoff run --record` in run r33, and r36's figures equal it
(power 100.46 mW against 100.45).

`ALTERNATES` stays at 3. ALTERNATES = 2 would come nearer the estimate of
50,000 cells (75,568), but it drops one frame of the burst and two of the ten
macros that the requirements fix (run r02).

The RTL is frozen at commit 8a71ce1, with one later change to the SRAM
wrappers' assertion (commit 82c5aa9). A change to `rtl/` needs a reason from a
report, a review or a failing test.

The block is one level, so flat timing is the block's own timing and needs no
separate script.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `sucrose_mfnr` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | stimulus and expected quads written by `model/make_cases.py` |
| `constraints/` | SDC of the `func` and `shift` modes, and the flow's SDC (`func` with `scan_en` timed as in `shift`) |
| `flow/` | flow settings and the floorplan, pin, grid, scan, clock-tree and repair hooks; `flow/retired/` keeps release 1.0's clock ECO scripts, outside the flow |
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
| `make eco` | on the extracted wires of the routed database: clock drivers of late port registers one level up the tree, drivers of pins over their slew limit one size up, one round of setup and hold repair, then a detailed route of every net from its guide, written as `5_4_eco.odb` |
| `make vt` | on the ECO's extracted wires, with no wire changed: the clock buffer above each port register more than 35 ps after the mean gets a faster threshold voltage, then setup paths under 5 ps at SS do; written as `5_5_eco_vt.odb`, which `final` takes |
| `make signoff` | every stage to GDS, the full `signoff run` and the project's own checks |
| `make views` | the hand-off views: GDS, LEF, per-corner Liberty, netlist, SPEF and SDC, written again only when the final database or a view input changes |
| `make layout-image` | the layout picture, placement coloured by unit with the macros named |
| `make liberty-check`, `lef-check` | the SS and FF Liberty views against the flat timing of the routed block, and the LEF against the pin plan and the die |
| `make vt-report` | the Vt mix by unit, with leakage by Vt class at SS and TT |
| `make scan-en-report` | the paths from `scan_en` in `shift` at SS and FF on the views' extraction: endpoints reached, setup and hold checks and the worst of each |
| `make idle-power` | power at SS and TT with both clocks running and no input, from a gate-level simulation of the routed netlist |
| `scripts/hold_study.tcl` | hold endpoints of a database before hold repair, split by nominal clock skew; `HOLD_DERATE=0` and `HOLD_MARGIN` give what-ifs (run r23) |

`build/` holds every result and is never committed.
