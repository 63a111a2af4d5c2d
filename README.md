# Sucrose-MFNR

Sucrose-MFNR is the spatial burst merge engine of a smartphone camera SoC's raw
pipeline. It takes one Bayer quad per cycle from a reference frame and three
aligned alternate frames, weighs each alternate by its local distance from the
reference in units of the noise sigma, and returns one merged quad per cycle.
The block is a flat ASAP7 design at 1.0 GHz with ten SRAM macros.

![layout](doc/layout.png)

The picture shows the placement of the final database of run r32, before the
ECO of run r33 (which moved no cell beyond legalization), coloured by
unit (`make layout-image`). The ten macros stand in one row along the north
edge (the reference pair, the three alternate pairs, then the distance
buffer's column), with the datapath below them from the input pins on the
west edge to the output pins on the east edge.

## Targets and results

Run r32 is a clean `make signoff` with an empty `build/` of commit 6e25b82
(stage inputs of 82c5aa9): every stage from RTL to GDS, the views, the full
`signoff run` and the project's own checks. It failed `clocks`, `electrical`
and `crossings` (in `shift`). Run r33 is the ECO stage of commit 8e364f2 and
the stages after it on r32's routed database, with the shift SDC of commit
f6a4781, the views, `signoff run --record` and every own check. It ends in
SIGNOFF FAIL on one item: two `clk` port registers arrive 55.0 ps after the
mean at SS, against 50 ps. Every other check passes, and every own check
passes. So the layout is not signed off. The table gives r33's figures where
the ECO changed them (records in `runs/`). SS is 0.63 V and 100 C, FF the
fast corner.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS with 5% OCV | setup and hold met in both modes at SS, TT and FF with extracted wires: worst setup +6.9 ps (SS), worst hold +6.2 ps (FF) | r33 | 8e364f2 |
| AXI4-Lite clock | 500 MHz, `clk` divided by two | `aclk` mean register arrival 9.9 ps after `clk`'s at SS and 7.0 ps at FF | r32 | 6e25b82 |
| Clock tree | port registers within 50 ps of the mean, clock-pin slew at most 60 ps | missed by 5.0 ps: 2 of 989 `clk` port registers over 50 ps at SS (`u_line_ref` `read_pending`, +55.0 ps), none at TT or FF (r32: 30, worst +78.0 ps); clock-pin slew at most 57.8 ps at TT | r33 | 8e364f2 |
| Clock skew | at most 100 ps at SS and 60 ps at FF | missed: 110.6 ps at SS and 66.5 ps at FF (clock report; r32 129.3 and 71.3) | r33 | 8e364f2 |
| Uncertainty | 30 ps setup, 8 ps hold | in both SDC files, plus 20 ps between `clk` and `aclk` (`sdc` passes) | r32 | 6e25b82 |
| Throughput | 1 quad per cycle | 1.0 (`quads_per_cycle`, bench `workload`) | r32 | 6e25b82 |
| Latency | two quad rows plus at most 36 cycles (1,060) | 1,058 cycles (`latency_cycles`), L = 32 | r32 | 6e25b82 |
| Port budgets | 400 ps in, 450 ps out, 1.1 ns AXI, 2.0 ns of 5.0 ns for `scan_*` in `shift` (`scan_en` included) | in both SDC files, against the mean register clock arrival (`sdc` passes); `scan_en` timed in `shift` on 16,400 endpoints, worst setup +2.01 ns (SS), worst hold +27.5 ps (FF) | r32 | 6e25b82 |
| Outline | 2:1 at 54% starting utilization, die at most 52,500 um2 | core 315.4 by 157.7 um, die 324.0 by 162.0 um (52,488 um2); 53.5% at the start of placement (floorplan check on `2_floorplan.odb`), 56.1% routed | r32 | 6e25b82 |
| Pin sides | pixels west, output east, AXI, clocks, resets and scan south | 218 west, 51 east, 127 south, no pin off its side (floorplan check); the LEF check passes on the views | r32 | 6e25b82 |
| Signal layers | M1 to M7 | M2 to M7, no router marker, no judged DRC marker in the 113 windows that the deck ran | r33 | 8e364f2 |
| Static IR drop | 3% per rail | 13.1 mV (2.08%), fed at the M7 pins | r33 | 8e364f2 |
| Power | no target | 100.46 mW on the workload at SS (estimate, typical macro views) | r33 | 8e364f2 |
| Vt mix | SLVT at most 35%, RVT at least 30% | 0.4% SLVT, 81.1% RVT (`make vt-report`) | r33 | 8e364f2 |
| Size | about 50,000 cells | 93,929 cells after synthesis (ALTERNATES = 3), 101,020 logic cells in the final database | r32 | 6e25b82 |
| Coverage | 90% lines and branches | 99.7% lines, 99.1% branches | r32 | 6e25b82 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | r32 | 6e25b82 |


## Closed and open

Closed: every target in the table above that is not marked missed, and
every check of r32's `signoff run` except those below.

Open: `clocks` item `port_skew/func/SS/clk` of r33, 2 of 989 port registers
over 50 ps at SS (worst +55.0 ps, the two `read_pending` registers of
`u_line_ref`, below a wire buffer of the tree's macro-row net). The ECO's
timing read them at +33.4 ps at most, on extracted wires that lacked the
moved pins, so its estimate was 20 ps short. The vt stage now swaps the
clock buffers above such registers to a faster Vt on the ECO's own
extraction (commit 7a93513); the same swaps on r33's sign-off database with
the sign-off parasitics put every port register within 33.7 ps of the mean.
The row is out of `signoff/pending` for the clean run of that commit, since
sign-off fails a row under which nothing fails.

Listed misses, with their causes (records in `runs/`):

- `clk` skew, largest minus smallest register arrival: 110.6 ps at SS
  and 66.5 ps at FF, against the specification's 100 and 60 ps (clock
  report on r33's final database). The tree of the larger core has longer
  branches, and the tree stage balances them on placement parasitics.
- Hold buffers 5,458 and cell area 15,045 um2 (r33), against release 1.1's goals
  of 5,000 and 15,000 um2 (5,126 and 15,045 in release 1.1). The OCV derate
  below the common point of two clock paths sets most of them (run r23), and
  the flow now also repairs hold on the scan enable and the chains.
- The ECO routes every net again from its guide, a second full detailed
  route, because routing only the changed nets stopped on DRT-1231 (run r23).

Open, or checked less than in full:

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
  92 outputs and 1,262 macro inputs (r32 and r33).
- Coverage misses two lines (`rtl/mfnr_ingress.sv` lines 129 and 130) and
  two branches (the case at `rtl/mfnr_ingress.sv` line 129 and the condition
  at `rtl/mfnr_normalize.sv` line 173).
- Two mutants of r32's draw survive (12 and 95), and no test catches them.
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
- The stage keys hash the tool versions as printed, not the binaries, and
  not the sign-off procedures that the SDC sources.

## Releases

| Release | Commit | Sign-off | What changed |
|---|---|---|---|
| 1.0 (tag `v1.0`) | c59c5c1 | r19, r20 | first signed-off layout, with a clock trim after routing |
| 1.1 (tag `v1.1`) | 12b7efd | r28, r31 | the clock tree balanced at its own stage, no clock edit after routing |
| main, not signed off | 8e364f2 | r32, r33 (both fail) | `scan_en` timed in `shift`; the outline sized on the netlist with its scan flops; the SRAM wrapper's assertion applies outside `shift` |

To build a release again, check out its commit and run `make signoff` with an
empty `build/`. The clock trim of 1.0 (`trim.tcl`, `eco_clock.tcl`) runs only
in that commit's flow; later layouts do not need it.

## Status

The signed-off releases are 1.0 (commit c59c5c1, tag `v1.0`) and 1.1
(commit 12b7efd, tag `v1.1`, run r28). Main's layout (run r33) is not signed off: one `clocks` item
misses by 5.0 ps. `views/` and `runs/signoff.csv` are r33's (`rebuilt` 5 of 5;
`--record` wrote 14 figures). The next step is a further clock move for the
two `read_pending` registers, judged on a fresh extraction.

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
| `make eco` | on the extracted wires of the routed database: clock drivers of late port registers one level up the tree, drivers of pins over their slew limit one size up, one round of setup and hold repair, then a detailed route of every net from its guide, written as `5_4_eco.odb` |
| `make vt` | setup paths under 5 ps at SS on the ECO's extracted wires get faster threshold-voltage cells, with no wire changed, written as `5_5_eco_vt.odb`; `final` takes it |
| `make signoff` | every stage to GDS, the full `signoff run` and the project's own checks |
| `make views` | the hand-off views: GDS, LEF, per-corner Liberty, netlist, SPEF and SDC, written again only when the final database or a view input changes |
| `make layout-image` | the layout picture, placement coloured by unit with the macros named |
| `make liberty-check`, `lef-check` | the SS and FF Liberty views against the flat timing of the routed block, and the LEF against the pin plan and the die |
| `make vt-report` | the Vt mix by unit, with leakage by Vt class at SS and TT |
| `make idle-power` | power at SS and TT with both clocks running and no input, from a gate-level simulation of the routed netlist |
| `scripts/hold_study.tcl` | hold endpoints of a database before hold repair, split by nominal clock skew; `HOLD_DERATE=0` and `HOLD_MARGIN` give what-ifs (run r23) |

`build/` holds every result and is never committed.
