run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
trial_p8,2026-12-22,97866c6+,synthesis,,,,,,12414,72155,CHASE_PATTERNS 8
trial_p16,2026-12-22,97866c6+,synthesis,,,,,,13600,81905,CHASE_PATTERNS 16
trial_p32,2026-12-22,97866c6+,synthesis,,,,,,15533,99728,CHASE_PATTERNS 32
place_p16,2026-12-22,c018333-,placement,-141.3,-46246,,,,14824,92863,CHASE_PATTERNS 16; setup at SS after repair
run_67e24b0,2026-12-22,67e24b0,placement,0.7,0,,,,13493,80067,CHASE_PATTERNS 8; timing-driven; setup at SS after repair
ci_67e24b0,2026-12-22,67e24b0,placement,-55.3,-6994,,,,13426,,CI flow; routability-driven placement without timing
opt_weight5,2026-12-22,c018333-,placement,-124.6,-44043,,,,14838,93018,CHASE_PATTERNS 16; timing-driven with net weight up to 5; no routability mode
opt_wirelength,2026-12-22,c018333-,placement,-247.7,-90662,,,,14510,89107,CHASE_PATTERNS 16; placement for wire length only
opt_virtual,2026-12-22,c018333-,placement,-140.4,-67180,,,,14512,89102,CHASE_PATTERNS 16; timing-driven with virtual repair
opt_single,2026-12-22,c018333-,placement,-135.6,-63221,,,,14709,91409,CHASE_PATTERNS 16; timing-driven with one reweighting
ci_67e24b0_wl,2026-12-22,67e24b0,placement,-27.5,-2341,,,,13429,79126,CI flow; placement for wire length only
run_67e24b0_2,2026-12-23,67e24b0+,placement,1.6,0,,,,13470,79990,CHASE_PATTERNS 8; timing- and routability-driven with net weight up to 5
ci_67e24b0_2,2026-12-23,67e24b0+,placement,-17.8,-932,,,,13391,78981,CI flow after the flow edits; placement for wire length only; floorplan check 46 of 46
place_e190635,2026-12-23,e190635,placement,2.5,0,,,,13446,78776,RTL with the inner mask's loaded values registered; timing-driven; setup at SS
run_dd7008b_cts,2026-12-23,dd7008b,clock tree,-105.6,-19848,-56.4,,,,,after the trees and scan_en buffering; before repair
run_dd7008b_setup,2026-12-23,dd7008b,clock tree,0.2,0,-54.7,,,13832,,setup repaired at SS alone
run_dd7008b_hold,2026-12-23,dd7008b,hold,0.2,0,4.8,,,,,"5,824 hold buffers in func, 6 bist, 8 shift, 34 capture"
run_dd7008b_grt,2026-12-23,dd7008b,global route,0.02,0,5.05,0,,,,after repair at the routed estimate; 38 more hold buffers
run_dd7008b,2026-12-23,dd7008b,detailed route,-11.9,-350,-18.5,0,0,14107,80358,signoff run on the routed GDS; hold and removal worst over modes and corners; SIGNOFF FAIL with the misses in signoff/pending
run_35c3ce6_place,2026-12-23,6e60fdd,placement,2.22,0,,,,13486,,RTL a0231e2; ideal clocks
run_35c3ce6_cts,2026-12-23,6e60fdd,clock tree,-94.0,-16769,-64.5,,,,,after the trees and chains with scan port buffers; before repair
run_35c3ce6_hold,2026-12-23,6e60fdd,hold,0.07,0,4.1,,,,,"7,370 hold buffers in func, 4 bist, 21 shift, 37 capture"
run_35c3ce6_grt,2026-12-23,6e60fdd,global route,10.7,0,5.0,0,,,,"setup repaired with 15 ps of margin from -48.4 ps (1,276 resized); 60 hold buffers"
run_35c3ce6_route,2026-12-23,6e60fdd,detailed route,8.9,0,-13.1,0,0,,,"extracted in the ECO's first session: func setup +8.9, hold -1.4; capture hold -13.1; shift -1.3"
run_35c3ce6_eco,2026-12-23,c077f01,timing ECO,14.4,0,8.0,0,0,,,"467 hold buffers (403 func, 42 capture, 22 shift), 1 resized; every wire rerouted from the global routes"
run_35c3ce6,2026-12-23,35c3ce6,signoff,9.2,0,4.5,0,0,14356,83450,"signoff run on the final GDS; SIGNOFF FAIL: stale pending rows, the BIST mask crossing and two port buffers"
run_194d9e9_place,2026-12-23,5f5b238,placement,2.9,0,,,,13490,,RTL 5f5b238; ideal clocks; port buffers on bist_done and bist_fail
run_194d9e9_cts,2026-12-23,5f5b238,clock tree,-89.6,-17056,-55.9,,,,,after the trees and chains; before repair
run_194d9e9_hold,2026-12-23,5f5b238,hold,-0.3,,4.6,,,,,"5,675 hold buffers in func, 5 bist, 19 shift, 18 capture"
run_194d9e9_grt,2026-12-23,5f5b238,global route,-8.5,-47,5.0,0,,,,"setup repaired with 15 ps of margin from -42.1 ps (1,021 resized); 9 endpoints left in the cap ring; 40 hold buffers"
run_194d9e9_route,2026-12-23,5f5b238,detailed route,2.4,0,-8.3,0,0,,,"extracted in the ECO's first session: func setup +2.4, hold -8.3; capture hold -7.2; shift +0.5"
run_194d9e9_eco,2026-12-23,5f5b238,timing ECO,10.1,0,8.0,0,0,,,"974 hold buffers (864 func, 97 capture, 13 shift), 2 resized; every wire rerouted from the global routes"
run_194d9e9,2026-12-23,194d9e9,signoff,8.8,0,6.5,0,0,14215,81753,"signoff run on the final GDS after the final stage's port-net names; SIGNOFF PASS with an empty pending list (28 checks passed)"
frozen_floorplan,2026-12-23,4872e5c,placement,-8.5,-17,,,,13546,80064,"CI flow on the frozen floorplan; 2_floorplan, 3_pdn and 4_scan byte-identical to run_194d9e9; floorplan check 51 of 51, and it fails on a moved pin and on an unswapped flop"
shift_groups_cts,2026-12-23,e17d3b3,clock tree,-92.4,-16498,-53.4,,,,,"placement of run_194d9e9; port registers in fixed shift groups, 769 leaf muxes (68 from split clusters); before repair"
shift_groups_hold,2026-12-23,e17d3b3,hold,-0.1,,4.7,,,,,"5,451 hold buffers in func, 4 bist, 17 shift, 40 capture; share 31.2% at most; 0 of 296 port and reset registers off their group"
bump_alignment,2026-12-23,194d9e9,static IR,,,,,,,,"run_194d9e9 database, 144 bump grid alignments at the workload power: worst VSS / VDD 2.50% / 2.26% with M8 on 16 um, 1.67% / 1.61% with M8 on 8 um (nominal 1.50% / 1.33%)"
hold_macro_clock,2026-12-23,fcec938+,hold,-0.66,-1.31,4.8,,,,,"5_place of run_194d9e9; macro clock buffers BUFx12f one level above the leaf net; 5,036 hold buffers (4,994 func, 4 bist, 19 shift, 19 capture) against 5,717, 3.43% of cell area against 3.87%"
run_a0c6e75_place,2026-12-23,a0c6e75,placement,2.9,0,,,,,,"clean clone, make final THREADS=12; frozen floorplan (byte-identical), M8 straps on 8 um"
run_a0c6e75_cts,2026-12-23,a0c6e75,clock tree,-89.9,,-44.2,,,,,"fixed port shift groups (769 leaf muxes, 68 from split clusters), macro clocks one level above the leaf; before repair"
run_a0c6e75_hold,2026-12-23,a0c6e75,hold,-0.6,,4.8,,,,,"4,928 hold buffers in func, 1 bist, 17 shift, 23 capture"
run_a0c6e75_grt,2026-12-23,a0c6e75,global route,5.4,,5.0,0,,,,"27.7% usage, no overflow; 25 hold buffers"
run_a0c6e75_route,2026-12-23,a0c6e75,detailed route,4.9,,-4.2,0,0,,,"0 violations, 517,765 um; extracted in the ECO's first session"
run_a0c6e75_eco,2026-12-23,a0c6e75,timing ECO,18.9,,8.0,0,0,,,"228 hold buffers (126 func, 84 capture, 18 shift); reroute 0 violations, 518,836 um"
run_a0c6e75,2026-12-23,a9ce5a1,signoff,3.3,0,7.3,0,0,14179,81075,"signoff run --record, SIGNOFF PASS (27 passed); own checks and make views pass; the release run started on it has no verdict (machine shut down)"
run_073dc07,2026-12-24,073dc07,signoff,3.3,0,7.3,0,0,14179,81075,"release run: make signoff from a clean clone, SIGNOFF PASS (28 passed, record and goals included); signoff run --release SIGNOFF PASS; own checks and make views pass; every figure equal to run_a0c6e75"
run_r11_functional,2026-12-24,307d96d,ECO functional stage,,,,,,,,"revision 1.1 on the rebuilt 1.0 database: 281 cells made, 252 swept, 993 spares, 5 repair buffers, session func setup +9.18 ps and hold +6.14 ps; not routed, not signed off"
run_1v0_rebuild,2026-12-24,3e560b9,signoff,3.3,0,7.3,0,0,14179,81075,"1.0 rebuilt by make final THREADS=12 (flow inputs of 073dc07); signoff run SIGNOFF PASS (29 passed, record 20 of 20): every recorded figure equal to run_073dc07"
run_r11_9c6deca,2026-12-24,9c6deca,signoff,11.1,0,4.6,0,0,,,"first 1.1 build (route of every signal net): SIGNOFF FAIL on electrical (91 new-logic pins at 0.388 ns slew, limit 0.32) and record (no 1.1 row yet); frozen pass (1,283 added, 252 removed, 0 moved, 42,476 nets rerouted), goals pass"
run_r11_7557323,2026-12-25,7557323,signoff,9.1,0,4.1,0,0,14282,82117,"release 1.1: make r11 at ec58e29, signoff run --record SIGNOFF PASS (29 passed, frozen and goals: 0 moved, 1,294 added, 252 removed); signoff run --release SIGNOFF PASS (30 passed); own checks pass; make r11-views with the abstract and pin list identical to 1.0"
run_888d5d3_place,2026-12-25,888d5d3,placement,-36.6,,,,,,,"revision 1.2 first layout, bist_en timed: every failing endpoint (9) from bist_en, about 600 within 60 ps"
run_888d5d3_cts,2026-12-25,888d5d3,clock tree,-78.9,-7315.5,,,,13953,,"after setup repair; every failing path from bist_en (injector cones, and -48.0 ps on the reg_clk mask crossing); stopped during global route"
run_f9bf364_place,2026-12-25,f9bf364,placement,0.7,0,,,,13775,,"bist_en at the last level: worst path bist_en to bist_done (pin to pin), injector paths from bist_en +22.8 ps"
run_f9bf364_cts,2026-12-25,f9bf364,clock tree,0.05,0,,,,14188,,"after setup repair (-95.7 ps after the tree); worst paths bist_en to bist_done (+0.1) and the cap ring masks"
run_f9bf364_hold,2026-12-25,f9bf364,hold,0.05,0,4.8,,,,,"hold sessions in func, bist, shift and capture, then 993 spare cells in 75 groups (0.87% of cell area)"
run_f9bf364_grt,2026-12-25,f9bf364,global route,15.0,0,5.0,0,,,,"-37.3 ps before repair; 29.3% usage, 695,483 um"
run_f9bf364_route,2026-12-25,f9bf364,detailed route,8.7,0,-0.4,0,0,,,"0 violations, 548,469 um; figures from the ECO's first session on extracted parasitics"
run_f9bf364_eco,2026-12-25,f9bf364,timing ECO,10.2,0,8.0,0,,,,"48 hold buffers (2 func, 34 capture, 12 shift), 914 cells new or changed in func; reroute running"
run_f9bf364,2026-12-25,f9bf364,signoff,5.5,0,6.2,0,0,14734,86720,"revision 1.2: make final THREADS=14 at f9bf364; signoff run --record SIGNOFF PASS (28 passed); own checks pass; make views pass (28 files); --release not finished at the time of the record"
