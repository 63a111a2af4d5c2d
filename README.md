# Sucrose-MFNR

Sucrose-MFNR is the spatial burst merge engine of a smartphone camera SoC's raw
pipeline. It takes one Bayer quad per cycle from a reference frame and three
aligned alternate frames, weighs each alternate by its local distance from the
reference in units of the noise sigma, and returns one merged quad per cycle.
The block is a flat ASAP7 design at 1.0 GHz with ten SRAM macros.

![layout](doc/layout.png)

The picture shows the routed GDS of the ECO of run r15: the ten macros in one row along
the north edge (the reference pair, the three alternate pairs, then the
distance buffer's column), with the datapath below them from the input pins on
the west edge to the output pins on the east edge.

## Targets and results

Figures are from the runs named beside them (records in `runs/`) at the
commits given there. Run r16 is the full `signoff run --record` of the routed
and ECO-repaired design of run r15 at commit e473b14; run r11 was that of the
r10 route before the ECO. SS is 0.63 V and 100 C, FF the fast corner.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS with 5% OCV | setup and hold met at every corner with extracted wires: worst setup +14.8 ps, worst hold +0.4 ps (`slack` passes) | r16 |
| AXI4-Lite clock | 500 MHz, `clk` divided by two | aclk mean arrival 17.5 ps after clk's at SS, 13.9 at TT and 9.4 at FF; every aclk endpoint meets hold by 11.5 ps or more | r11 |
| Clock tree | port registers within 50 ps of the mean, clock-pin slew at most 60 ps | port registers up to 68.3 ps from the mean at SS (2 of 988 over, 504 in r11) and 55.6 ps at TT (2 over); slew over 60 ps at TT on 19 pins, worst 169.0 ps; clk skew 230.6 ps at SS | r16, clock report |
| Uncertainty | 30 ps setup, 8 ps hold | in both SDC files, plus 20 ps between clk and aclk | r11 (sdc passes) |
| Throughput | 1 quad per cycle | 1.0 (`quads_per_cycle`) | r11, bench `workload` |
| Latency | two quad rows plus at most 36 cycles (1,060) | 1,058 cycles (`latency_cycles`), L = 32 | r11, bench `workload` |
| Port budgets | 400 ps in, 450 ps out, 1.1 ns AXI | in both SDC files, against the mean register clock arrival | r11 (sdc passes) |
| Outline | 2:1 at 54% starting utilization | core 306.7 by 153.4 um, 54.2% at the floorplan, 57% after scan, 61.0% routed | r03, r04, r11 |
| Pin sides | pixels west, output east, AXI, clocks, resets and scan south | 218 west, 51 east, 127 south, no pin off its side | floorplan check |
| Signal layers | M1 to M7 | M2 to M7, no router marker, no judged DRC marker | r10, r11 |
| Static IR drop | 3% per rail | 6.0 mV (0.95%), fed at the M7 pins | r11 |
| Power | no target | 101.1 mW on the workload at SS (estimate, typical macro views) | r16 |
| Vt mix | SLVT at most 35%, RVT at least 30% | 0.5% SLVT, 15.4% LVT, 84.0% RVT (`make vt-mix` on the final database) | r15 |
| Size | about 50,000 cells | 93,929 cells after synthesis (ALTERNATES = 3), 113,980 logic cells routed | r11 |
| Coverage | 90% lines and branches | 99.7% lines, 99.1% branches | r11 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | r11 |

## Status

The block is not signed off. The full `signoff run --record` of the
ECO-repaired design (run r16, commit e473b14) passes every check but one,
`clocks`, which stands in `signoff/pending`: 2 of the 988 registers on port
paths lie more than 50 ps from the mean clock arrival at SS and TT (worst
68.3 ps), and 19 clock pins see more than 60 ps of slew at TT (worst
169.0 ps). Its `slack` check passed on every item and failed only because
its pending row was still listed; the row is gone since commit 48189c2. The
run before the ECO (r11) missed hold by 6.8 ps and had 504 port registers
over the limit.

Run r13 traced the clock spread to the gated branches, which the tree builder
placed anywhere from 69 ps early to 131 ps late, about 30 ps a level of depth.
Its ECO on the routed database moved the port registers towards the mean but
split far leaves the wrong way, missed hold after its reroute, and wrote its
database after an extraction that had rewritten its wires.

Run r15 is the ECO as `make final` now takes it (`flow/scripts/eco.tcl`,
`eco_clock.tcl`). It keeps the branch edits of r13, sizes up the gates that
lose their buffers, moves registers of far or off-mean leaves to a near net
of their own clock domain instead of splitting leaves, repairs with a 10 ps
hold margin, routes the block again in full, extracts a written copy in a
session of its own, and repairs once more on the routed wires, routing only
the changed nets. Its plan predicted every port register within 42 ps of the
mean at SS. After the full route, 4 port registers were still over 45 ps at
SS (worst +68.3 ps), the moved registers had raised the clock-pin slew on a
few nets (174.5 ps at SS on one `read_pending` flop that the router joined
73 um from its driver), and hold missed by 27.4 ps at FF before the second
round. See `runs/r15_eco.rst` for the figures and the state of its second
round.

A `signoff run --release` on the final database rebuilt from the r10 route
(run r14, commit 651aa8c) gave the same figures as r11 (`record` passes) and
failed only on slack and clocks, since a release allows no open item. Its
`faults` check caught the planted fault of each of the project's own six
checks.

The scan shift simulation passes through all eight chains of the r15 final
database, and the Vt mix is met. The Liberty views agree with the flat timing
within 2 ps at SS and FF, and the LEF matches the pin plan and the die
(`make liberty-check`, `lef-check` on the views of the r15 final database).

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
| `make eco` | the timing ECO on the routed database (clock edits at the port registers and far leaves, setup and hold repair, a full reroute and a second repair on the routed wires), written as `5_4_eco.odb` (run r15) |
| `make eco-plan` | the ECO's clock edits alone, with their predicted arrivals and slews; writes no database |
| `make trim` | the clock trim on the ECO's routed database (registers off crowded leaves and long nets, a branch for the late `read_pending` registers, setup and hold repair, a route from the guides and a second repair on the routed wires), written as `5_5_trim.odb`; `final` takes it (run r17) |
| `make trim-plan` | the trim's clock edits alone, with their predictions; writes no database |
| `make signoff` | every stage to GDS, the full `signoff run` and the project's own checks |
| `make views` | the hand-off views: GDS, LEF, per-corner Liberty, netlist, SPEF and SDC |
| `make liberty-check`, `lef-check` | the SS and FF Liberty views against the flat timing of the routed block, and the LEF against the pin plan and the die |
| `make vt-report` | the Vt mix by unit, with leakage by Vt class at SS and TT |
| `make idle-power` | power at SS and TT with both clocks running and no input, from a gate-level simulation of the routed netlist |

`build/` holds every result and is never committed.
