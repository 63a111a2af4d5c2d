# Sucrose-MFNR

Sucrose-MFNR is the spatial burst merge engine of a smartphone camera SoC's raw
pipeline. It takes one Bayer quad per cycle from a reference frame and three
aligned alternate frames, weighs each alternate by its local distance from the
reference in units of the noise sigma, and returns one merged quad per cycle.
The block is a flat ASAP7 design at 1.0 GHz with ten SRAM macros.

![layout](doc/layout.png)

The picture shows the routed GDS of the final database (the clock trim of run
r17 on the ECO of run r15). The ten macros stand in one row along the north
edge (the reference pair, the three alternate pairs, then the distance
buffer's column), with the datapath below them from the input pins on the
west edge to the output pins on the east edge.

## Targets and results

Figures are from the runs named beside them (records in `runs/`) at the
commits given there. Run r18 is the full `signoff run --record` of the final
database (the clock trim of run r17 on the ECO of run r15) at commit e677c55;
run r11 was that of the r10 route before the ECO. SS is 0.63 V and 100 C, FF
the fast corner.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS with 5% OCV | setup and hold met at every corner with extracted wires: worst setup +15.8 ps, worst hold +4.1 ps (`slack` passes) | r18 |
| AXI4-Lite clock | 500 MHz, `clk` divided by two | aclk mean arrival 17.5 ps after clk's at SS, 13.9 at TT and 9.4 at FF; every aclk endpoint meets hold by 11.5 ps or more | r11 |
| Clock tree | port registers within 50 ps of the mean, clock-pin slew at most 60 ps | port registers at most 48.0 ps from the mean at SS, 35.2 at TT and 27.3 at FF (0 of 988 over, 504 in r11); clock-pin slew at most 58.3 ps at TT; clk skew 230.4 ps at SS and 113.0 at FF; aclk mean 14.6 ps after clk's at SS and 7.6 at FF (`clocks` passes) | r18, clock report |
| Uncertainty | 30 ps setup, 8 ps hold | in both SDC files, plus 20 ps between clk and aclk | r11 (sdc passes) |
| Throughput | 1 quad per cycle | 1.0 (`quads_per_cycle`) | r11, bench `workload` |
| Latency | two quad rows plus at most 36 cycles (1,060) | 1,058 cycles (`latency_cycles`), L = 32 | r11, bench `workload` |
| Port budgets | 400 ps in, 450 ps out, 1.1 ns AXI | in both SDC files, against the mean register clock arrival | r11 (sdc passes) |
| Outline | 2:1 at 54% starting utilization | core 306.7 by 153.4 um, 54.2% at the floorplan, 57% after scan, 61.0% routed | r03, r04, r11 |
| Pin sides | pixels west, output east, AXI, clocks, resets and scan south | 218 west, 51 east, 127 south, no pin off its side | floorplan check |
| Signal layers | M1 to M7 | M2 to M7, no router marker, no judged DRC marker | r10, r11 |
| Static IR drop | 3% per rail | 6.0 mV (0.95%), fed at the M7 pins | r11 |
| Power | no target | 101.2 mW on the workload at SS (estimate, typical macro views) | r18 |
| Vt mix | SLVT at most 35%, RVT at least 30% | 0.5% SLVT, 15.4% LVT, 84.1% RVT (`make vt-report` on the final database) | r17 |
| Size | about 50,000 cells | 93,929 cells after synthesis (ALTERNATES = 3), 113,980 logic cells routed | r11 |
| Coverage | 90% lines and branches | 99.7% lines, 99.1% branches | r11 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | r11 |

## Status

The routed block is signed off at 1.0 GHz. The full `signoff run --record`
of the final database (run r18, scripts of commit e677c55) ends in SIGNOFF
PASS with every check, and `runs/signoff.csv` holds its figures. Its worst
setup slack is +15.8 ps and its worst hold slack +4.1 ps. No register on a
port path lies more than 48.0 ps from the mean clock arrival, and no clock pin
sees more than 58.3 ps of slew at TT. Nothing stands in `signoff/pending`.

The final database is the clock trim of run r17 (`flow/scripts/trim.tcl`) on
the ECO of run r15 (`flow/scripts/eco.tcl`), and `make final` runs both after
the route. The ECO moved the port registers towards the mean, but registers
that it moved for slew crowded two quad-delay leaves to 16 to 18 flops, and
three `read_pending` registers hung on the net that feeds the line-buffer
macros' clock buffers along the macro row. That net's far end arrived 59 ps
after its driver with 197 ps of slew at SS (run r16). The trim moves such
registers to a leaf whose driver is near them or gives them a leaf buffer of
their own, and gives the four late `read_pending` registers a branch from the
net above. It then repairs setup and hold, routes the block from its guides
and repairs once more on the routed wires (`runs/r17_trim.rst`).

The release is not made. A clean-checkout `make signoff` of commit 4d29f6a
(run r19, `runs/r19_clean_rebuild.rst`) rebuilt synthesis, floorplan,
placement, the clock tree and the route, and then the ECO through its route,
each with the figures of the earlier runs to the last digit, and went on into
the ECO's second round. The whole chain takes about ten and a half hours on
14 threads (3 h 5 min to the end of the route, then 2 h 45 min of ECO, 3 h
45 min of clock trim and about an hour of finishing, views and `signoff run`),
which is longer than one working session on this machine. The stages are
keyed by content, so `make signoff` run again in the same clone takes up where
it stopped; `signoff run --release` and the 1.0 tag wait for it to end in
SIGNOFF PASS.

The hand-off views of the r17 final database are committed in `views/` (LEF,
Liberty at SS, TT and FF, and the Vt mix report) and listed as `[[rebuilt]]`.
They were listed after run r18, and `signoff run --only rebuilt` then passed
on them (5 of 5 items), so r18 itself did not compare them.

On the r17 final database the clock report, the Vt mix, the Liberty check
(views against flat timing at SS and FF) and the LEF check pass. The scan
shift simulation passed through all eight chains of the r15 final database and
was still running on r17's when this was written.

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
