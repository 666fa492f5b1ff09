run,netlist,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
01,placeholder with the planned ports and macros (35748 cells),2_4_floorplan_pdn failed (PDN-0179),,,,,,,01_grid_feed_straps.rst
02,placeholder (35748 cells; 4699 flops),3_3_place_gp; flow check failed (4699 unclocked flops),,,,,,,02_scan_swap_clock.rst
03,placeholder (35748 cells; 4699 flops),3_3_place_gp; flow check failed (2 unconstrained endpoints),,,,,,,03_reset_endpoints.rst
04,RTL (6019 flops),3_3_place_gp; shift-mode flow check failed (2956 unconstrained endpoints),,,,,,,04_shift_clock_gates.rst
05,RTL (6055 flops),3_5_place_dp; flow and floorplan checks passed,0.0595,0.0,-0.0015,,not run,14784.9,05_notch_after_global_placement.rst
06,RTL (45292 cells; 6068 flops),1_synth; outline sized,,,,,,14554.2,06_outline.rst
07,RTL (45292 cells; 6068 flops),3_5_place_dp; all checks passed; early sign-off PARTIAL,0.1012,0.0,-0.0068,65.28,not run,14427.4,07_placed.rst
08,RTL (6019 flops) with the lane 2 results moved to the south edge,2_floorplan; floorplan check failed as intended,,,,,,,08_checks_on_bad_inputs.rst
09,RTL (6068 flops) with a misspelled port in a copy of the functional constraints,3_5_place_dp; flow check failed as intended,,,,,,,08_checks_on_bad_inputs.rst
10,RTL (45292 cells; 6068 flops) with M8 straps at 10.8 um,3_5_place_dp; all checks passed; early sign-off PARTIAL,0.0658,0.0,-0.0069,66.95,not run,14429.0,07_placed.rst and 09_grid_drop.rst
11,RTL at REPLAY_DEPTH 37 (48043 cells; 6373 flops),3_5_place_dp; all checks passed; early sign-off PARTIAL,0.0604,0.0,-0.0011,,not run,14813.9,10_depth_37.rst
12,RTL at REPLAY_DEPTH 37 (48043 cells; 6373 flops),4_1_cts stopped in timing repair (scan enable timed at the core period),-0.094,-8.321,,,not run,,11_first_route.rst
13,RTL at REPLAY_DEPTH 37 (48043 cells; 6373 flops),6_final and GDS; full sign-off FAIL (VSS open; VDD drop 2.62%; 199 DRC markers; 65 slew and 17 clock-slew pins); sign-off figures,0.0236,0.0,0.0052,0,199,15891.6,11_first_route.rst
14,RTL at REPLAY_DEPTH 37 (48043 cells; 6373 flops) with the M8 feed straps at 2.1 um and stacks of eight rows,5_1_grt; check_power_grid passes VDD and VSS on the floorplan; detailed routing not started,0.0070,0.0,0.0200,0,not run,15923.8,11_first_route.rst
15,RTL at REPLAY_DEPTH 37 (48043 cells; 6373 flops) with split clock leaves; buffered far macro clocks and feed points under each bump pad,6_final and GDS; full sign-off FAIL on one setup endpoint (-10.4 ps at SS); grid; LVS; drop (VDD 2.23%); DRC; slew and clock slew pass; sign-off figures,-0.0104,-0.0104,0.0050,0,0,15921.5,12_second_route.rst
16,run 15 routed database with the setup ECO (8 cells to SLVT; extraction in the writing session),6_final and GDS; sign-off stopped after the timing; clock and LVS checks: slack passes; LVS fails on 10 M2 router patches missing from the GDS,passed (not recorded),passed (not recorded),passed (not recorded),0,not run,15921.5,12_second_route.rst
17,run 15 routed database with the setup ECO (8 cells to SLVT; extraction in its own session),6_final and GDS; full sign-off PASS with signoff/pending empty; sign-off figures,0.0233,0.0,0.0050,0,0,15921.5,12_second_route.rst
18,run 17 database unchanged; locked outline goal; scan_en timed in the shift mode,6_final and GDS; full sign-off PASS (28 checks) then targets; scan shift and four-state in series; views rebuilt,0.0233,0.0,0.0050,0,0,15921.5,15_closure_signoff.rst
19,kit update ECO on run 17 database: 7869 compound cells decomposed into 16208; 3756 SLVT cells to LVT; 17 repair buffers,no routed database written; detailed route stopped in its third pass at DRT-1231 (22695 violations after the first),,,,0,not run,,16_kit_update.rst
20,as run 19 with pin access found again before routing,no routed database written; detailed route stopped in its third pass at DRT-1231 on the same pin (23369 then 1812 violations),,,,0,not run,,16_kit_update.rst
21,as run 19 with the net of the stopping pin routed from the start,6_final and GDS; detailed route clean in 2 h 3 min; 13 cells swapped to meet setup; own checks and targets pass; sign-off not run,0.0101,0.0,0.0096,0,0,,16_kit_update.rst
22,run 21 routed database with the setup fix swapping each cell once a round (9 cells),6_final and GDS; full sign-off PASS (29 checks) with signoff/tcu_eco.toml; targets; scan shift 9 of 9; banned-cell and frozen grid checks pass,0.0101,0.0,0.0104,0,0,,16_kit_update.rst
23,clean checkout of e1a2179 on an empty build folder (release 1.0); signed off at be97fdc,6_final database netlist and DEF of both databases byte-equal to runs 18 and 22; make signoff RELEASE=1: SIGNOFF PASS tcu (28) and tcu_eco (29) with --release; targets; scan shift; four-state; own checks,0.0233 / 0.0101,0.0 / 0.0,0.0050 / 0.0104,0,0,,17_release.rst
24,clean checkout of 36f2eb4 on an empty build folder in one make signoff RELEASE=1 (release 1.0),6_final database netlist and DEF of both databases byte-equal to runs 18 and 22; SIGNOFF PASS tcu (29) and tcu_eco (30) with --release and the lock; targets; scan shift; four-state; own checks; 5 h 51 min,0.0233 / 0.0101,0.0 / 0.0,0.0050 / 0.0104,0,0,,17_release.rst
25,RTL at REPLAY_DEPTH 37 (48035 cells at synthesis) with the scan chains in clock-tree order; hops within one leaf repaired to 12 ps; 4 and 10 ps more hold asked at the data and scan inputs,6_final and GDS; full sign-off PASS (28 checks); targets; scan shift 9 of 9; four-state; 3364 hold buffers (9042 in 1.0); detailed route 1 h 10 min,0.0248,0.0,0.0065,0,0,15515.2,18_hold_recovery.rst
26,kit update ECO on run 25's database routed by the stale-contact rule (1 net) instead of a named pin,6_final and GDS; full sign-off PASS (29 checks); targets; scan shift; banned; frozen grid; unchanged cells in place; hold margins miss the clk arrival at SS by 1.4 ps (pending); 3369 hold buffers; 59826 cells; route 1 h 18 min,0.0102,0.0,0.0123,0,0,,18_hold_recovery.rst
27,as run 25 with the scan chains in nearest-step tree order (34625 um flop to flop),6_final and GDS; 3468 hold buffers; clk arrival at SS 321.56 ps by the flow extraction (run 25: 323.16); hold -0.52 ps at FF on scan_in[1] by the same extraction; not signed off; ECO not run,,,-0.0005,0,0,,18_hold_recovery.rst
28,as run 25 (Hilbert tree order) with the clock tree's 254 trunk nets at double spacing from global routing,6_final and GDS; full sign-off PASS (28 checks); targets; scan shift 9 of 9; four-state; hold margins; 3324 hold buffers; clk arrival 317.3 / 231.4 / 183.4 ps; detailed route 2 h 1 min,0.0135,0.0,0.0127,0,0,15512.8,18_hold_recovery.rst
29,kit update ECO on run 28's database; stale-contact rule took no net,ECO route stopped in its tenth pass after about 2 h with 12 violations on M2 and M3; not signed off,,,,,12,,18_hold_recovery.rst
30,run 29's replacement; kit route writing its violations after every pass,ECO route stopped after its third pass (30026 / 3822 / 2831 violations); 1165 of them between a ruled clock net and a supply rail; not signed off,,,,,2831,,18_hold_recovery.rst
31,kit update ECO on run 28's database with the 365 ruled clock nets routed again from the start (8ff49f4),6_final and GDS; ECO route clean in 2 h 0 min; full sign-off PASS (29 checks); targets; scan shift 9 of 9; banned; frozen grid; unchanged cells; hold margins; 3325 hold buffers; clk arrival 328.4 / 239.3 / 189.3 ps,0.0112,0.0,0.0108,0,0,16004.9,18_hold_recovery.rst
32,clean checkout of db6b617 on an empty build folder in one make signoff RELEASE=1 (release 1.1),6_final database netlist and DEF of both databases byte-equal to runs 28 and 31; SIGNOFF PASS tcu (29) and tcu_eco (30) with --release and the lock; targets; scan shift; four-state; own checks; hold margins; 4 h 8 min,0.0135 / 0.0112,0.0 / 0.0,0.0127 / 0.0108,0,0,,19_release_1_1.rst
33,clone of v1.0 (36f2eb4) routed and replaced again; tests/eco/stale_on_pin.tcl on release 1.0's stopping pin,eco replacement with the counts of release 1.0; the stale-contact rule takes 2 nets and among them the stopping pin's (TAKEN net16022),,,,,,,20_stopping_pin.rst
34,release 1.1's kit route (stale-contact rule and ruled nets routed again; no pin named) on run 33's replacement,ECO route clean after seven passes in 55 min; no DRT-1231; no antenna violation; not taken further,,,,,0,,20_stopping_pin.rst
35,fault capture (743 cells) chained on release 1.1's kit-update ECO'd database; three insertions and two global-route probes,capture route stopped after 2 h 47 min in its eighth pass (197 violations; 167 in the capture's area); reset inverter missing (parser fault),,,,0,197,,21_capture_trial.rst
36,fault capture inserted on the kit-replaced database (kit update and capture in one route),insertion (806 cells added; 22 hold buffers); global-route probe 30153 nets with no overflow and no clock rule dropped; reset inverter missing (parser fault),,,,0,,,21_capture_trial.rst
37,as run 36 with the netlist parser fixed (744 cells) and three free sites beside each new cell,insertion (806 cells added; 21 hold buffers); logic checks structure equiv rtl crossings gatesim passed; route of both ECOs started (31921 violations after its first pass) and not recorded,,,,,,,21_capture_trial.rst
38,make signoff at c01e409 on an empty build folder (closed flow and sign-off; kit update and fault capture in one route),closed database signed off (SIGNOFF PASS 28; same route counts as run 32); route of both ECOs stopped in its eighth pass after 2 h 46 min at 98 violations (80 south of the capture in squares at up to 79% cell area),,,,0,98,,22_capture_route.rst
39,insertion of run 38 with each new cell put in the nearest 10 um square under a 70% cell-area cap,insertion (809 cells added; 24 hold buffers); densest squares still 74.4% and 74.6% after legalization; not routed,,,,,,,22_capture_route.rst
40,as run 39 with a 65% cap,insertion (805 cells added; 20 hold buffers; setup +20.4 ps and hold +8.2 ps after repair); squares south of the capture at 64.3% to 70.8%; global-route probe 32513 nets with no overflow after four extra rounds; not detail-routed,,,,,,,22_capture_route.rst
41,make capture-final at 0bead3f on run 38's build (insertion as run 40: 805 cells added; 20 hold buffers; wires taken off 5534 area nets),route of both ECOs: 32513 nets; 30942 violations after the first pass; 2 after the fourteenth at about 4 h 45 min; 3 after the seventeenth; stopped at 10:58 UTC in the eighteenth pass after 5 h 3 min; last violations on ruled replay queue clock nets against supply and one net to recheck,,,,0,3,,23_ruled_clusters.rst
42,insertion with a 1 um halo around every cell on a ruled clock net and the area's wires kept (scratch variant; 4 threads),insertion (806 cells added; 21 hold buffers; setup +20.4 ps and hold +8.5 ps after repair; 0 new cells within the halo of 1142 ruled cells); global-route probe 27129 nets with no overflow after ten extra rounds and 294505 um of wire; not detail-routed,,,,0,,,23_ruled_clusters.rst
43,make signoff at 95bb49e on an empty build folder (mended RTL); sign-offs at b911a9a,closed 6_final and GDS; detailed route clean after 8 passes in 3 h 50 min (24142 / 4790 / 3772 / 130 / 8 / 1 / 1 / 0); closed sign-off FAIL on electrical port_buffers (scan_en) with 27 checks passed; kit-update ECO route still running when recorded,0.0152,0.0,0.0067,0,0,15444.1,24_mended_rtl.rst
44,make signoff at 3c038ff on run 43's build folder (input buffer stage after the setup ECO; 8 stale-contact nets and 327 ruled clock nets routed again),scan_en buffered; 337 nets routed clean after 6 passes in 2 h 54 min (3832 / 644 / 424 / 33 / 1 / 0); closed sign-off stopped after port buffers passed and hold missed by 33.9 ps at FF on 20 replay queue flops (trunk detours); kit-update ECO stopped in its route,,,-0.0339,0,0,,24_mended_rtl.rst
45,make final at d5f1352 on the same build folder (input buffer stage with the ruled nets' wires kept and their rules lifted during the route),10 nets routed; 1781 violations after the first pass and 1765 after the second (1763 on clock nets against rails or themselves); stopped; no database,,,,,1765,,24_mended_rtl.rst
46,make signoff at e06aa83 on the same build folder (clock stage buffers scan_en after its hold repair; the route runs again),clock stage: scan_en buffered; worst hold +14.42 ps and setup +18.26 ps by the stage's estimate; global route with no overflow; detailed route stopped by the end of the session in its first pass; no routed database,,,,0,,,25_closed_signoff.rst
47,make signoff at 94119fc (flow of e06aa83) on the same build folder from run 46's global route; closed sign-off again at b137cde,closed 6_final and GDS; detailed route clean after 6 passes in 3 h 49 min (23822 / 4812 / 3875 / 156 / 17 / 0); setup ECO swapped nothing; input buffer stage found no port to buffer; closed SIGNOFF PASS (28 checks) and its scripts passed; kit-update ECO stopped in its first route pass,0.0145,0.0,0.0076,0,0,15444.1,25_closed_signoff.rst
48,make eco-final then make signoff-eco at e1b51fe (flow of e06aa83) on the same build folder from run 47's replacement,ECO'd 6_final and GDS; kit route clean after 8 passes in 4 h 38 min (28260 / 2546 / 1509 / 188 / 17 / 14 / 14 / 0); setup fix swapped 81 cells; SIGNOFF PASS tcu_eco (29 checks); targets 4/4 and scan shift 9/9 passed; hold_margins failed 5 of release 1.1's floors (line-tag 15.23 ps; policy 26.52 ps; clk arrival 6.0 to 12.4 ps early); views of both databases built,0.0104,0.0,0.0070,0,0,15924.3,26_eco_signoff.rst
49,make signoff-eco at a68855d on run 48's kit route (fix stage swaps the second buffer stage below the clk pin to RVT and slows port paths below release 1.1's hold),ECO'd 6_final and GDS; 3 clock buffers and 189 input-path cells in RVT; SIGNOFF FAIL tcu_eco on frozen clock_tree (3 changes); hold_margins met the clk arrival and line-tag 18.50 / policy 28.98 ps but scan inputs fell to 23.98 ps; stopped in its scripts,0.0106,0.0,0.0071,0,0,15924.3,27_interface_hold.rst
50,make signoff-eco at ea2beb7 on run 48's kit route (fix stage slows port paths below release 1.1's hold; clock tree kept),ECO'd 6_final and GDS; 213 input-path buffers in RVT; SIGNOFF PASS tcu_eco (29 checks); targets 4/4 and scan shift 9/9 passed; hold_margins met every interface (line-tag 18.88 ps; policy 29.37 ps) and failed the clk arrival at 3 corners (6.0 to 12.4 ps early),0.0104,0.0,0.0070,0,0,15924.3,27_interface_hold.rst
51,make signoff-closed and make signoff-eco side by side at 9a99024 (bench with the forwarding case for mutant 18) on the databases of runs 47 and 50,SIGNOFF PASS tcu (28 checks) and tcu_eco (29 checks); mutants 96.7% and 95.0% in control in each draw; closed scripts passed; ECO scripts passed but hold_margins (clk arrival at 3 corners); views of the ECO'd database built again,0.0104,0.0,0.0070,0,0,15924.3,27_interface_hold.rst
