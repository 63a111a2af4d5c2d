=====================================================================================
r34 and r35: clean build with the vt stage's clock step, then make signoff with its views
=====================================================================================

What was run
------------

r34: a new work tree with an empty ``build/``, at 14 threads. ``make route`` ran at commit b37242e from 02:36 to
03:44, and ``make views vt-report`` at commit 74e9966 from 03:45 to 04:46. The stage keys of synthesis to route are
the same at both commits (none of their inputs changed between them), so this is the build that one ``make`` of
74e9966 makes. Every database up to the tree stage has the sha1 of r32's; the logs of global route, detailed
route, the ECO and the vt stage give r32's and r33's figures to the last digit.

r35: r34's views copied to ``views/`` (commit ccecf57), then ``make signoff`` in r34's build, which ran no stage
again: the full ``signoff run`` and the own checks, from 04:46 to 05:14. The build's work tree lies outside the
project folder, so ``lock`` found no locked copy there and read N/A; ``frozen`` reads N/A since the
configuration freezes nothing.

.. code-block:: text

   stage            minutes
   synth            3
   floorplan        1
   place            6
   cts              10     4,577 hold buffers after the tree
   route            48     149 hold buffers at global route; detailed route to 0 markers
   eco              46     r33's moves (8 clock drivers up one level, 2 unloaded tree buffers out), 323 hold buffers
   vt               2      5 clock buffers and 1 logic cell to a faster Vt
   final, views     12

The vt stage, on the extraction of the ECO's route:

.. code-block:: text

   eco_vt: before the swaps, slow worst setup 2.2 ps, worst hold 12.2 ps
   eco_vt: before the swaps, fast worst setup 218.7 ps, worst hold 5.2 ps
   eco_vt: clock round 1, 26 late port registers, 4 clock buffers swapped, 2 still late
   eco_vt: clock round 2, 2 late port registers, 1 clock buffers swapped, 0 still late
   eco_vt: clock buffer swapped clkbuf_3_2_0_clk_regs BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L
   eco_vt: clock buffer swapped clkbuf_1_0__f_u_config_shadow.g_knot\[30\].knot_clk BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_L
   eco_vt: clock buffer swapped clkbuf_1_1__f_u_config_shadow.g_knot\[30\].knot_clk BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_L
   eco_vt: clock buffer swapped clkbuf_4_6_0_clk_regs BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_L
   eco_vt: clock buffer swapped clkbuf_3_2_0_clk_regs BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL
   eco_vt: slow port registers from -39.1 to +33.2 ps of the mean
   eco_vt: fast port registers from -20.7 to +33.7 ps of the mean
   eco_vt: round 1, 1 paths under 5.0 ps, 1 cells swapped, worst setup at SS 6.9 ps
   eco_vt: after the swaps, slow worst setup 6.9 ps, worst hold 12.2 ps
   eco_vt: after the swaps, fast worst setup 218.7 ps, worst hold 5.2 ps

Before the step was written, the choice was tried on r33's sign-off database with the sign-off parasitics at SS
(u_line_ref read_pending registers, offset from the mean): extracted +55.0 ps; ``clkbuf_3_2_0_clk_regs`` resized
to BUFx12f +36.8 ps (a new outline, so a new route); to LVT +37.7 ps and to SLVT +27.5 ps (same outline, no wire
changes); the wire buffer moved one level higher, on a placement estimate of the edited nets, -51.8 ps, under the
early side of the window. The placement estimate of the edited nets read +73.9 ps where the extraction read +55.0,
which is why the step works on the ECO's extraction and not on estimates.

Sign-off (r35)
--------------

.. code-block:: text

   SIGNOFF PASS sucrose_mfnr: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   pass port_skew/func/SS/clk: 0.03913 ns (at most 0.05), u_config_shadow.g_knot[1].knot[9]$_SDFF_PP1_/CLK at 0.5423,
        mean 0.5814; 0 of 989 port registers over
   pass port_skew/func/TT/clk: 0.032137 ns (at most 0.05); 0 of 989 port registers over
   pass port_skew/func/FF/clk: 0.033664 ns (at most 0.05), u_line_ref.u_odd/read_pending$_SDFF_PN0_/CLK at 0.3408,
        mean 0.3071; 0 of 989 port registers over
   pass slew/func/TT: 57.791 ps (at most 60)
   pass setup/func/SS 0.006858 ns; hold/func/FF 0.006201 ns; setup/shift/SS 2.0137 ns, scan_en to
        g_alt[1].u_window/u_state_gate.u_icg/SE
   pass ir drop/VSS 2.0775 %, 13.1 mV; drop/VDD 2.0497 %, 12.9 mV
   pass rebuilt 5 of 5; record 16 of 16 (runs/signoff.csv of r33: every figure equal, power 100.46 against 100.45)
   figures: die_area_um2=52488 core_area_um2=49726 cell_area_um2=15045 wire_length_um=6.1527e+05 power_mw=100.46
            setup_slack_ns=0.006858 hold_slack_ns=0.006201 timed_endpoints=83978

Own checks, all pass: four-state (2,478 cycles, 1,024 output beats), scan shift (8 chains, 256 bits each), Vt
mix (0.4% SLVT, 81.1% RVT), Liberty check (SS and FF within 2.0 ps), LEF check (396 signal pins), and:

.. code-block:: text

   clock corner registers      mean       min       max      skew  insertion
   clk   slow       15651     581.4     530.1     640.7     110.6      581.4
   clk   fast       15651     307.1     284.5     340.8      56.3      307.1
   aclk  slow         585     591.4     587.5     594.4       6.8      591.4
   aclk  fast         585     314.1     311.5     316.6       5.1      314.1

   scan_en_report: SS, sucrose_mfnr_shift.sdc, 16400 endpoints reached from scan_en
   scan_en_report: SS, setup on 16400 endpoints, worst slack 2013.7 ps at g_alt[1].u_window/u_state_gate.u_icg/SE
   scan_en_report: SS, hold on 16400 endpoints, worst slack 61.6 ps at u_quad_delay/g_stage[8].data[0]$_DFF_P_/SE
   scan_en_report: FF, sucrose_mfnr_shift.sdc, 16400 endpoints reached from scan_en
   scan_en_report: FF, setup on 16400 endpoints, worst slack 2429.9 ps at g_alt[1].u_window/u_state_gate.u_icg/SE
   scan_en_report: FF, hold on 16400 endpoints, worst slack 27.2 ps at u_quad_delay/g_stage[10].data[0]$_DFF_P_/SE

The scan_en report reads the views' extraction; the sign-off run's own ``setup/shift/SS`` item, on its fresh
extraction, names the same path at 2.0137 ns. The report was also run with the func SDC, where scan_en is held by
case analysis, and failed as it should with ``scan_en reaches no endpoint``.

The clk skew at FF is now within 60 ps (56.3, from 66.5 in r33). At SS it stays 110.6 ps: its latest register is
not a port register and no step moved it.

Idle power
----------

``scripts/idle_power.sh`` (the script of ``make idle-power``) on r34's final database, at 3 threads, 05:19 to
05:26:

.. code-block:: text

   idle_power: SS annotated 351707 of 353807 pins (99.41%) from idle.vcd with scope idle_power_tb/dut
   idle_power: SS clock gates open in the window: 0 of 154
   idle_power: SS total 31.1950 mW, internal 28.5965, switching 0.8686, leakage 1.7299
   idle_power: SS clock network 2.1889 mW (7.0%), internal 1.2717, switching 0.8686, leakage 0.0486
   idle_power: SS leakage by Vt class, RVT 0.1631 mW (9.4%), LVT 0.2308 mW (13.3%), SLVT 0.0472 mW (2.7%), macros 1.2890 mW (74.5%)
   idle_power: TT total 31.4709 mW, internal 29.0377, switching 1.1016, leakage 1.3316
   idle_power: PASS SS TT

The 2,100 pins left out of the annotation are all pins of tree buffers on the output nets of clock gates.

Outcome
-------

The layout that main builds is signed off. A second clean ``make signoff`` with everything committed, in the
project folder, is run r36.
