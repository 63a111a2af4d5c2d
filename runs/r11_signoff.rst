==============================
r11: first full sign-off run
==============================

``signoff run signoff/sucrose_mfnr.toml`` ran every check on the final database, GDS and netlist of r10 (commit
aa36572, 14 jobs, 31 minutes). The verdict was FAIL, but every check passed apart from its stale pending row, except
slack and clocks. The pending file now holds only those two.

A second full run with ``--record`` on the same files wrote ``runs/signoff.csv`` and gave the same figures. With
the new pending file its verdict is open, not failed.

.. code-block:: text

   SIGNOFF OPEN sucrose_mfnr (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   OPEN  slack        30 of 36 items passed, 634 s
         fail hold/func/SS: -0.006798 ns (at least 0), scan_in[0] to u_window_ref/state[1][118]$_DFF_P_/SI; 2 of 33706 endpoints miss, by 0.008376 ns in all
         fail hold/func/FF: -0.005497 ns (at least 0), u_ingress/beat_alt[97]$_SDFF_PP0_/QN to g_alt[2].u_line.history_quad[0][1]$_DFF_P_/D; 8 of 33706 endpoints miss, by 0.01461 ns in all
   OPEN  clocks       12 of 16 items passed, 1681 s
         fail port_skew/func/SS/clk: 0.08883 ns (at most 0.05), u_config_shadow.g_knot[5].knot[7]$_SDFF_PP0_/CLK at 0.6258, mean 0.537; 504 of 988 port registers over
         fail slew/func/TT: 69.018 ps (at most 60), g_alt[2].u_line.u_odd/read_pending$_SDFF_PN0_/CLK; 8 of 16236 pins over
         fail port_skew/func/TT/clk: 0.060159 ns (at most 0.05), u_ingress/input_alt[79]$_DFF_P_/CLK at 0.3136, mean 0.3738; 123 of 988 port registers over
   figures: bench_quads_per_cycle=1 bench_latency_cycles=1058 synth_cells=93929 die_area_um2=49726 core_area_um2=47039 cell_area_um2=15874 wire_length_um=5.7685e+05 power_mw=100.8 period_ns=1 setup_slack_ns=0.019162 hold_slack_ns=-0.006798 timed_endpoints=67578 exceptions=2 excepted_endpoints=0

Figures
-------

===============================  ===========================================
figure                           value
===============================  ===========================================
setup slack, func, SS/TT/FF      +19.2 / +160.0 / +230.6 ps
hold slack, func, SS/TT/FF       -6.8 / -1.9 / -5.5 ps
setup slack, shift, SS           +2,678 ps
worst hold at aclk endpoints     +16.5 ps at SS, +11.5 ps at FF
mean clk arrival, SS/TT/FF       537.0 / 373.8 / 281.5 ps
aclk - clk mean, SS/TT/FF        +17.5 / +13.9 / +9.4 ps
clock skew                       241 ps
port register spread             88.8 ps at SS (limit 50)
clock-pin slew                   69.0 ps at TT on 8 pins (limit 60)
static IR drop                   6.0 mV, 0.95% (limit 3%)
power on the workload            100.8 mW, of which macros 55.4 mW
DRC                              0 judged markers (35,324 in rules that stock blocks break, not judged)
router markers                   0
utilization                      61.0%
===============================  ===========================================

The aclk balance of DR-8 holds with extracted wires at every corner (+17.5 ps at SS, within 20 ps). The paths
between the clocks carry the 20 ps of R2-3, and every aclk endpoint meets hold with at least 11.5 ps. The IR
drop of DR-9 is fed over the 29 M7 pin shapes of each rail as ideal supplies, as the sign-off command does.

Cause and next steps
--------------------

The hold misses are within 7 ps, on paths that the flow had repaired to a 10 ps margin with global-route
parasitics. An ECO on the routed database, with extracted parasitics and a small margin, is the next step.

The port-register check compares each register on a port path with the mean arrival of all registers. The tree
spreads 16,236 clock pins over 241 ps, and nothing places the 988 port registers near the mean, so half of them
are more than 50 ps from it at SS. The tree needs the port registers balanced to the mean, for example by their
own leaf buffers with a delay chosen after the tree, as the aclk root is now. The clock-pin slew of 69 ps at TT is
on the read-pending flops of the line-buffer wrappers. Their clock net was not examined in this run.

The DRC deck ran on 103 of the die's 512 windows, which the command chooses. LVS traced metal and vias to the cell
pins, since the kit has no LVS deck, and took the macros as their LEF pins.

Project scripts on the final database
-------------------------------------

``make views`` wrote the GDS, LEF, Liberty and SPEF for SS, TT and FF, the netlist and the SDC files in one
session a corner (15 minutes). ``make vt-mix``, ``make clock-report`` and ``make scan-shift`` ran on the same
database.

.. code-block:: text

   vt_mix: PASS SLVT 0.5% (at most 35%), RVT 83.7% (at least 30%)
   scan_shift: PASS 8 chains, 256 bits each, after 2492 shift edges
   clock corner registers      mean       min       max      skew  insertion
   clk   slow       15651     537.0     450.5     691.9     241.4      537.0
   clk   fast       15651     281.5     235.7     354.1     118.4      281.5
   aclk  slow         585     554.4     549.7     557.6       7.9      554.4
   aclk  fast         585     290.9     288.6     293.3       4.7      290.9
   clock_report: slow aclk - clk mean arrival +17.5 ps, within 20 ps
   clock_report: fast aclk - clk mean arrival +9.4 ps, within 20 ps

The clock report reads the flow's extraction of the final database, which uses the same rules at both corners, and
its means equal those of the sign-off run.
