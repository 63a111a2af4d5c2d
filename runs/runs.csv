run,variant,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,note
r01,main,synth,,,,,,25214,a54dfad,96549 cells with ten macros; 15940 flip-flops and 14025 inverters
r02,alt2/alt3,synth,,,,,,19938/25272,ff5d375,ALTERNATES 2 gives 75568 cells and 8 macros; 3 gives 94660 cells and 10 macros
r03,base,place,-0.032,-0.097,,,,25424,906a400,no scan; floorplan 54% utilization
r04,scan,place,0.000,0.000,,,,26700,92f1118,scan swapped and stitched; 57% utilization; worst slack +0.013 ns
r05,scan,cts,0.001,0.000,-0.051,,,28532,531aede+,aclk root delayed by 11 BUFx8 (aclk - clk mean +13.8 ps SS and +9.0 ps FF); 16728 hold buffers; worst hold misses on scan inputs; placement parasitics
r06,scan,grt,0.001,0.000,0.010,0,,28650,531aede+,1562 more hold buffers (18290 in all); no overflow; 60.9% utilization with macros
r07,scan,route,,,,0,26069,,531aede+,detailed routing stopped in its second iteration; 26069 markers after the first (one hour at 8 threads)
r08,scan,grt,,,,,,,bd89852,sign-off size crossings equiv rtl gatesim pass on the global-route netlist; structure passes once the register map bits are listed
r09,scan,cts,0.000,0.000,-0.101,,,,e1e8cd7,rebuilt from synthesis at 14 threads; distance-buffer macros clocked 52 ps early at FF; line-buffer macros stay late; 16791 hold buffers; aclk - clk +6.8 ps SS and +4.1 ps FF
r10,scan,route,0.000,0.000,0.010,0,0,15874,aa36572,global routes remade with 0.50 on M2 and 0.40 on M3; detailed route 23382 markers after iteration 0 and none after five (1 h 34 min); 2142 more hold buffers (18933 in all); cell area without macros
r11,scan,signoff,0.019,,-0.007,,0,15874,aa36572,full sign-off run; all checks pass but slack (hold -6.8 ps SS and -5.5 ps FF) and clocks (port registers 88.8 ps from the mean at SS; clock-pin slew 69 ps at TT); IR drop 0.95%
r12,scan,eco,0.019,,-0.007,,,,7e80e69+,timing ECO on the routed database: extraction equals sign-off's; 21 hold buffers to a 5 ps margin; 554 nets to route again; stopped in the first routing iteration
r13,scan,eco,0.005,,-0.008,0,,,5d2af3d,clock edits at the port-register branches with setup and hold repair and a full reroute (1 h 55 min); port registers over 50 ps at SS 504 to 9; hold -7.6 ps at FF; 32 knot clock pins at 63 ps slew at TT; database written after an extraction that rewrote its wires so drc and lvs failed (5d2af3d writes before it); not taken into final
r14,scan,signoff,0.019,,-0.007,,0,15874,651aa8c,signoff run --release on the final database rebuilt from the r10 route: figures equal r11 (record 16 of 16); failed slack and clocks only; faults 6 of 6 caught; drc and lvs pass
r15,scan,eco,0.015,,-0.027,0,0,,4877f41,clock edits with gates sized up and registers moved to near nets of their domain; 262 hold buffers at a 10 ps margin; full reroute (markers 23749 to 0); after the route: port registers over 45 ps at SS 4 (worst +68.3 ps); clock-pin slew at SS up to 174.5 ps on a moved read_pending flop; hold -27.4 ps at FF before a second round of 69 hold buffers
r16,scan,signoff,0.015,,0.0004,,0,16059,e473b14,full signoff run --record on the r15 ECO database: every check passes but clocks (2 of 988 port registers over 50 ps at SS and 2 at TT; 19 clock pins over 60 ps of slew at TT; worst 169.0 ps) and slack only for its pending row; hold +0.43 ps; drc and lvs pass; own checks pass
r17,scan,trim,0.0158,,0.0041,0,0,,e677c55,clock trim on the r15 ECO database: 12 registers to near leaves; 12 own leaf buffers or branches (the four late read_pending registers on a branch from above the macro-row clock net); 53 hold buffers; route from the guides (markers 24030 to 0 in 1 h 51 min); second round 22 hold buffers (279 to 0); port registers worst -48.0 ps at SS; clock-pin slew at SS 64.4 ps
r18,scan,signoff,0.0158,,0.0041,,0,16107,e677c55,full signoff run --record on the r17 trim database: SIGNOFF PASS with every check; port registers at most 48.0 ps from the mean at SS (0 of 988 over); clock-pin slew at most 58.3 ps at TT; hold +4.1 ps; power 101.2 mW; drc and lvs pass
r19,scan,signoff,0.0158,,0.0041,0,0,16107,c59c5c1,clean rebuild by make signoff in a fresh clone (4d29f6a to the ECO; c59c5c1 from the trim on; no stage key changed): every stage repeats r09 r10 r15 r17 to the last digit; signoff run SIGNOFF PASS with 29 checks (lock not compared outside the project folder; signoff lock passes); rebuilt 5 of 5; record 16 of 16; mutants 29 of 30 and 18 of 20 (survivor 90 new in this draw); idle power 30.61 mW at SS
r20,scan,signoff,0.0158,,0.0041,0,0,16107,c59c5c1,signoff run --release on the r19 build: SIGNOFF PASS with 31 checks; lock compared (2 of 2); faults 6 of 6 caught; record 16 of 16; figures equal r19
r21,scan,signoff,,,,,,,05cdaaf,clean make signoff of 05cdaaf at 14 threads on another machine: every stage through the ECO repeats; the clock trim does not (24112 markers after iteration 0 against 24030; setup +15.0 and hold +4.0 ps against +15.8 and +4.1); rebuilt fails; cause most likely the incremental global route in a fresh session (record of the study)
r22,scan,cts,,,,0,,,89b2bf6,clock-tree trials at 4 to 6 threads on placement parasitics: release 1.0 tree skew 247.1 SS 120.3 FF with 16791 hold buffers; branch balance and new chains (e157b9f) 97.3 and 68.1 with 7045; balance after the macro lead (89b2bf6) 65.3 and 47.1 with 5953; the e157b9f tree at global route: no overflow and 439 more hold buffers; skew 86.6 SS 57.0 FF
r23,scan,signoff,0.0104,,0.0045,0,0,15149,7c73336,"release 1.1 built in one session from a clean checkout of 574c521 on a fresh machine (stages run as separate make targets; the ECO route and a new vt stage changed during the run): tree 5953 hold buffers, global route +1461, ECO +1238 (8652 in all; target 5000 missed); ECO routed every net from its guide after two incremental attempts stopped with DRT-1231; vt stage 3 swaps took setup from -5.8 to +10.4 ps; clk skew 87.0 SS 57.3 FF; aclk - clk -4.9 SS -0.5 FF; signoff run --record SIGNOFF FAIL on clocks only (12 of 16236 clock pins over 60 ps slew at TT, worst 69.7 ps, four leaf nets of clk_regs); power 100.52 mW; own checks pass; hold-buffer study on the tree stage before repair"
r24,scan,route,,,,0,0,,a9beaae,"trial of the free-register leaf fix (split at the widest gap over 60 um, leaf buffers moved to their registers) from the r23 placed database at 6 threads: worst free-tree register clock-pin slew at SS on placement estimates 130.0 ps to under 63.6 ps; skew 70.4 SS 48.1 FF (r23 tree 65.3 and 47.1); hold buffers 6192 (5953) and 7856 at global route (7414); detailed route 0 markers; routed before the ECO at TT: 0 of 16236 register clock pins over 60 ps, worst 57.3 ps (r23: 13, 68.7 ps); no ECO or signoff run"
r25,scan,grt,,,,0,,14989,031dd76,"trial of hold repair with the kit's delay cells (HB1xp67 to HB4xp67, RVT) from the r23 placed database at 2 threads: hold buffers after the tree 3981 (404.7 um2) against 6192 (451.4 um2) with BUFx2 alone, 4620 at global route against 7856; the same tree cell for cell; pin access finds every pin"
r26,scan,signoff,0.0098,,0.0061,0,0,15015,031dd76,"clean make signoff of 031dd76 in one session at 14 threads, 2 h 20 min: clk skew 80.7 SS 54.4 FF; aclk - clk -2.5 SS +1.7 FF; hold buffers 4883 (3981 tree, 639 global route, 263 ECO); power 100.01 mW; idle 30.89 SS 31.11 TT; SIGNOFF FAIL on rebuilt (views were r23's) and clocks (4 of 16236 clock pins over 60 ps at TT, worst 60.87 ps, one gated quad-delay leaf of 61.7 um); own checks pass"
r27,scan,signoff,0.0113,,0.0078,0,0,15045,ee241d0,"every leaf over 60 um split (33 leaves, 26 gated) in r26's clone, stages to placement from r26 (same keys): clk skew 98.5 SS 62.6 FF; aclk - clk +1.4 SS +4.0 FF; hold buffers 5126 (4342 tree, 567 global route, 217 ECO); clock-pin slew at most 48.5 ps at TT; make signoff's run failed on rebuilt only (views then committed); signoff run --record SIGNOFF PASS with 29 checks (lock 3 of 3, rebuilt 5 of 5); --release SIGNOFF PASS with 31 checks (faults 6 of 6, record 16 of 16); own checks pass"
r28,scan,signoff,0.0113,,0.0078,0,0,15045,12b7efd,"clean make signoff of 12b7efd (stage inputs of ee241d0) in a fresh clone at 14 threads, 2 h 26 min in one session: every checkpoint equals r27 (hold buffers 4342 tree, 567 global route, 217 ECO; router markers of both routes); views equal the committed ones; SIGNOFF PASS with 29 checks (rebuilt 5 of 5, clocks 16 of 16, record 16 of 16; lock not applicable outside the project folder); own checks pass; clk skew 98.5 SS 62.6 FF"
r29,scan,grt,,,,0,,,2bc7d81,"trials: gated leaves moved not split (d677a77) from r26's placed database at 4 threads: 7 split 35 moved; hold buffers 4008 tree 4521 global route (r27 4342 and 4909); skew on global routes 71.8 SS 44.6 FF; hold-buffer sizing (2bc7d81) on r27's routed database before the ECO's repair: 4644 of 4853 HB4xp67 made smaller, slacks unchanged, area before the ECO route 14868.6 um2"
r30,scan,signoff,0.0089,,-0.0078,0,0,14858,2bc7d81,"clean make signoff of 2bc7d81 (gated leaves moved, hold buffers sized in the ECO): hold buffers 4971 (4008 tree, 513 global route, 450 ECO), 4234 made smaller; clk skew 107.9 SS 65.6 FF; power 99.938 mW; SIGNOFF FAIL on slack (hold -7.8 ps SS, -3.7 TT, -6.4 FF, all from input ports through resized hold buffers) and rebuilt (old views); clocks and own checks pass; both changes reverted in dd423d4"
r31,scan,release,0.0113,,0.0078,0,0,15045,a954fb8,"signoff run --release on r28's build from the project folder (flow files of 12b7efd): SIGNOFF PASS with 31 checks (lock 3 of 3, rebuilt 5 of 5, faults 6 of 6, record 16 of 16); idle power 30.87 mW SS 31.09 mW TT on the same final database; tag v1.1 on 12b7efd"
r32,scan,signoff,0.0061,,0.0060,0,0,15045,6e25b82,"clean make signoff with scan_en timed in shift (flow SDC with scan_en free), the outline sized on the scan netlist (core 315.36 x 157.68 um, die 52488 um2, 53.52% at the start of placement) and the wrapper assertion outside shift: hold buffers 5456 (4577 tree, 149 global route, 321 ECO); clk skew 129.3 SS 71.3 FF; SIGNOFF FAIL on crossings (shift, clk and aclk unrelated test clocks), clocks (30 port registers over 50 ps at SS, worst +78.0 ps, 9 at TT), electrical (3 pins over the slew limit at SS), rebuilt and record (views and record of release 1.1); own checks pass"
r33,scan,signoff,0.0069,,0.0062,0,0,15045,8e364f2,"ECO stage again on r32 routed database: 8 clock drivers up a level, 2 unloaded tree buffers taken out, one SDFHx1 to SDFHx2 for slew, 323 hold buffers (5458 in all); three earlier starts stopped on EST-0104 (twice) and DRT-0222; clk skew 110.6 SS 66.5 FF; signoff run --record SIGNOFF FAIL on clocks only (2 of 989 port registers over 50 ps at SS, +55.0 ps), crossings electrical slack rebuilt pass; own checks pass"
r34,scan,build,0.0069,,0.0062,0,0,15045,74e9966,"clean build from an empty build/ (make route at b37242e then make views vt-report at 74e9966, same stage keys): databases to the tree stage equal r32's, ECO as r33 (323 hold buffers, 5458 in all); vt stage swaps 5 clock buffers in two rounds (clkbuf_3_2_0_clk_regs to SLVT, 3 to LVT) and 1 logic cell; clk port registers -39.1 to +33.2 ps at SS, -20.7 to +33.7 ps at FF on the ECO's extraction"
r35,scan,signoff,0.0069,,0.0062,0,0,15045,ccecf57,"make signoff in r34's build with r34's views committed, no stage run again: SIGNOFF PASS (29 passed; lock N/A outside the project folder, frozen N/A), port skew 39.1 ps SS 32.1 TT 33.7 FF, clk skew 110.6 SS 56.3 FF, record 16 of 16 against r33's csv, rebuilt 5 of 5; own checks pass, scan_en report 16400 endpoints, hold +61.6 ps SS +27.2 ps FF"
r36,scan,signoff,0.0069,,0.0062,0,0,15045,ccecf57,"clean make signoff in the project folder with an empty build/, one make, 05:08 to 07:46: every stage log as r34, views equal to the committed r34 views; SIGNOFF PASS (30 passed, lock 3 of 3); own checks pass with r35's figures; floorplan check 53.52% starting utilization; CI command on a fresh clone with empty HOME passed beside it"
