# Sucrose-MFNR

Sucrose-MFNR is the spatial burst merge engine of a smartphone camera SoC's raw
pipeline. It takes one Bayer quad per cycle from a reference frame and three
aligned alternate frames, weighs each alternate by its local distance from the
reference in units of the noise sigma, and returns one merged quad per cycle.
The block is a flat ASAP7 design at 1.0 GHz with ten SRAM macros.

![layout](doc/layout.png)

The picture shows the placed design of run r03: the ten macros in one row
along the north edge (the reference pair, the three alternate pairs, then the
distance buffer's column), with the datapath below them from the input pins on
the west edge to the output pins on the east edge.

## Targets and results

Figures are from the runs named beside them (records in `runs/`) at the
commits given there, and from `signoff run --only lock,design,bench,coverage,mutants`
at commit 92f1118. SS is 0.63 V and 100 C, FF the fast corner.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS with 5% OCV | setup met at SS after placement (worst +13 ps) and after global route (worst +0.5 ps, with global-route parasitics); hold repaired at FF with 18,290 buffers; no extracted sign-off timing yet | r04, r06 |
| AXI4-Lite clock | 500 MHz, `clk` divided by two | constrained as a generated clock; aclk mean arrival within 14 ps of clk's at SS and 9 ps at FF after the tree | r05 |
| Uncertainty | 30 ps setup, 8 ps hold | in both SDC files, plus 20 ps between clk and aclk | |
| Throughput | 1 quad per cycle | 1.0 (`quads_per_cycle`) | bench `workload` |
| Latency | two quad rows plus at most 36 cycles (1,060) | 1,058 cycles (`latency_cycles`), L = 32 | bench `workload` |
| Port budgets | 400 ps in, 450 ps out, 1.1 ns AXI | in both SDC files, against the mean register clock arrival | early sign-off |
| Outline | 2:1 at 54% starting utilization | core 306.7 by 153.4 um, 54.2% at the floorplan, 57% after scan | r03, r04 |
| Pin sides | pixels west, output east, AXI, clocks, resets and scan south | 218 west, 51 east, 127 south, no pin off its side | floorplan check |
| Signal layers | M1 to M7 | M2 to M7 | floorplan check |
| Static IR drop | 3% per rail | not yet run | |
| Vt mix | SLVT at most 35%, RVT at least 30% | 0.6% SLVT, 83.5% RVT of 113,326 logic cells after the global-route repair; after routing not yet run | r06 |
| Size | about 50,000 cells | 94,660 cells after synthesis (ALTERNATES = 3) | r02 |
| Coverage | 90% lines and branches | 99.7% lines, 99.1% branches | bench |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | bench |

## Status

The block is not signed off. The RTL, the bench and the placed design are
complete, and the design meets setup at SS after global routing with scan
flip-flops, clock gates, 5% OCV and 30 ps of uncertainty. The logic and
gate-level checks of `signoff run` pass on the netlist after global routing
(run r08): gate-level simulation of all ten runs, equivalence, the match with
the RTL, crossings, size and structure. Detailed routing of that database
(run r07) needed an hour for its first iteration at 8 threads and had not
converged when work stopped, so no routed database, GDS, extracted timing,
IR-drop result or hand-off view exists yet. `signoff/pending` lists each check
that waits for it.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages; each reruns only when the content of its inputs changes |
| `make signoff` | every stage to GDS, the full `signoff run` and the project's own checks |
| `make views` | the hand-off views: GDS, LEF, per-corner Liberty, netlist, SPEF and SDC |

`build/` holds every result and is never committed.
