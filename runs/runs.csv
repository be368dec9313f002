run,date,commit,stage,lanes,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
trial_synthesis_16,2026-12-20,f9bedc5,synthesis,16,-238.0,-40299,,,,46553,13662.2,"SS, ideal clocks, wires by fan-out, before repair; hold not timed; equivalent to the RTL"
trial_synthesis_8,2026-12-20,f9bedc5,synthesis,8,-164.1,-28590,,,,46336,13608.8,"SS, ideal clocks, wires by fan-out, before repair; hold not timed; equivalence not run"
placement_r00,2026-12-20,f07471e,placement,16,-273.0,-6231.6,,135,,50940,7473,"SS, ideal clocks, 5% OCV; no repair at placement"
placement_r01,2026-12-20,f07471e,placement,16,24.4,0,,183,,51306,7504,"repair_design and setup repair at SS with a 20 ps margin"
placement_r05,2026-12-20,974a85e,placement,16,50.3,0,,133,,51552,7527,"padding of the unary decoder cone, repair again after legalization; +26.7 ps on global-route estimates"
cts_r01,2026-12-20,f9bedc5,global route,16,-14.3,-14.3,-10.7,1305,,,,"first tree: one unbroken trunk wire to the east tap, macros on leaf nets; CTS estimate ss +28.3 / ff hold +14.7; on global routes the east branch 150 ps late, 5,196 more hold buffers"
cts_r02,2026-12-20,f9bedc5,global route,16,6.6,0,13.1,173,,53418,7761,"trunk repeaters every 60 um, one driver per macro clock pin; all overflow edges have free tracks; detailed route stops at DRT-0073 (encoder header table R90, 139 pins without access)"
route_r03,2026-12-20,f9bedc5,detailed route,16,,,,420,342,54281,7786,"trial floorplan: encoder header table R0; 342 markers left at the display FIFO pin edge, hemmed in between its obstruction and the M5 straps"
route_r04,2026-12-20,f9bedc5,final,16,38.8,0,12.0,354,0,53589,7744,"trial floorplan with the FIFO mirrored (pins to the east column); extracted; clock skew 79.8 ps at SS; sign-off slack fails shift-mode hold only (-127.6 ps, 183-200 ends)"
route_r05,2026-12-20,f9bedc5,final,16,25.4,0,13.2,357,0,55524,7919,"as route_r04 with clk_disp and clk_fab delayed at their pins to arrive with clk_core and a 25 ps macro lead; clock skew 49.7 ps, insertion 328.4 ps at SS; sign-off hold misses 5 func port ends at FF by up to 3.1 ps, shift mode met"
placement_r06,2026-12-20,4603f84,placement,16,62.0,0,,260,,52577,7655.3,"floorplan with the encoder header table upright and the FIFO mirrored; +61.0 ps on global-route estimates; 12.3% SLVT; clean checkout"
signoff_first,2026-12-20,4603f84,signoff,16,9.0,0,-7.3,336,0,56260,7984.5,"committed flow to GDS, both modes at SS, TT and FF; shift-mode hold at FF misses 6 ends by up to 7.3 ps (clk_fab and clk_disp paths on the one scan clock); func hold +8.8 ps at FF; crossings: scan_out[15] unlisted, shift static entry matches nothing; 46.2 mW, IR drop 1.70%"
signoff_final,2026-12-20,4603f84,signoff,16,9.0,0,1.4,336,0,56266,7985.0,"after the hold ECO (6 BUFx2 at the failing D pins, 12 nets routed again); slack passes in both modes; crossings pending in the configuration"
cts_r06,2026-12-20,0a369a2,clock tree,16,,,,,,,,"local gates fed from the tap of their half, R port register gated: its branch at 446.9 ps mean (registers spread along the north edge), encode descriptor gate fed from the far tap; stopped before repair"
cts_r07,2026-12-20,0a369a2,clock tree,16,,,,,,,,"R port gate taken out, local gates moved to their registers' centre and fed from the nearer of two taps: every branch balanced to 345-353 ps on the tree estimate, over the 350 ps target; east tap 3 tree levels (115 ps), trunk stages 31-40 ps each"
cts_r08,2026-12-20,49b7473,clock tree,16,,,,,,,,"three always-on taps, 85 um between trunk repeaters: branches 280-307 ps on the tree estimate before repair"
route_r09,2026-12-20,49b7473,final,16,44.0,0,10.1,291,0,57021,8127.4,"router's extraction after the ECO (3 BUFx2 at 2 shift-mode hold ends); clock report insertion 310.3 ps, skew 56.5 ps at SS; idle power ratio 11.3% TT, 16.1% SS; 15.9% SLVT"
signoff_gated,2026-12-20,fed06fb,signoff,16,59.1,0,-4.0,291,0,57021,8127.4,"whole run on the layout of 49b7473 with the shift-only ECO; SIGNOFF FAIL on slack alone: function-mode hold at FF misses 6 pixel-input ends by up to 4.0 ps (port budgets count from a decoder register 32 ps ahead of the gated pixel registers); 27 checks passed, crossings and clocks among them; 45.3 mW, IR drop 1.62%"
eco_r10,2026-12-20,f76d4ea,signoff slack,16,59.1,0,5.2,,,57171,8138.3,"ECO with function-mode ends too, timed on sign-off's parasitics: 153 BUFx2 at 151 ends; signoff --only slack,electrical passes: func hold +5.3 ps FF, shift hold +5.2 ps FF"
signoff_pass,2026-12-20,a997f3c,signoff,16,59.1,0,1.9,,0,57145,8136.4,"whole run with --record on the layout of a997f3c (ECO of both modes' hold ends from the route stage's extraction, 127 BUFx2); SIGNOFF PASS, 28 checks; func hold +2.7 ps and shift hold +1.9 ps at FF; clock latency 276.1 ps, skew 70.6 ps; IR drop 1.62%; 45.3 mW"
make_signoff_clean,2026-12-20,d1cfd74,signoff,16,59.1,0,1.9,,0,57145,8136.4,"make signoff in a clean clone, 53 min, exit 0: the layout rebuilt from the RTL, SIGNOFF PASS with the record check matching all 23 figures, clock report met, idle power 11.3% at TT, layout check 40 of 40, scan shift, reset check, crossing proof and hand-off views pass"
signoff_pass_r2,2026-12-20,21ce6ea,signoff,16,59.1,0,5.6,,0,57257,8144.6,"whole run with --record, ECO target 10 ps (239 BUFx2 at 228 ends); SIGNOFF PASS, 28 checks; func hold +5.6 ps and shift hold +6.0 ps at FF; clock latency 276.1 ps, skew 70.7 ps; clock report clk_core 310.5 ps, 56.7 ps"
handoff_one_file,2026-12-20,21ce6ea,hand-off,16,,,,,,,,"one hand-off SDC a mode, each port budget on the register nearest the mean at SS, TT and FF together: port slacks miss the project's by up to 1.433 ps at func SS (81 clk_fab slacks over 1 ps), FAIL; no clk_fab register comes within 1.06 ps of the per-corner choices at SS and FF"
handoff_views,2026-12-20,21ce6ea,hand-off,16,,,,,,57257,,"make handoff from an empty folder with the scripts of 6add280, 225 s: SDC per mode and corner, port slacks read from the hand-off set alone equal the project's (0.000 ps, 733 ports, both modes at SS, TT, FF); shift views with a clock per pin; views lose the scan_out[15] crossing bound, the reset bounds and the shift-mode output bounds; clock-to-output arcs without the 5% derates; clk_core insertion 215.6/249.9/306.0 ps at SS"
flow_r1,2026-12-20,12f90d4,signoff slack,16,38.5,0,12.6,,,,,"RTL of afacb9e (receiver hold after release), ECO margin and target 15 ps, setup floor 55 ps a buffer plus 5 ps; --only slack,electrical: slack passes, slew FAIL at SS on 10 pins (scan enable INVx1 into nine INVx4, 327 ps against 320)"
flow_r2,2026-12-20,e4f09df,route,16,,,,,,,,"slew repaired and reported with scan_en's case analysis lifted; the route stage's report shows a hold buffer at the end of a line-buffer write-data net at 328 ps; not judged by sign-off"
flow_r3,2026-12-20,e4f09df,signoff slack,16,32.6,0,10.7,,,56540,8023.2,"slew repaired again after hold repair in the tree and route stages; --only slack,electrical passes; 300 ECO buffers at FF"
flow_r4,2026-12-20,a55b769,route,16,-56.4,-14115,,,,,,"RTL with the start counts: encode descriptor branch 314-328 ps on the tree estimate (its gate fed from the south-east tap), every branch balanced to 312-338 ps; global-route slack at SS, 624 failing ends, 1,531 hold buffers; ECO -26.4 ps; stopped"
flow_r5,2026-12-20,897cc87,signoff slack,16,8.9,0,12.2,888,0,57324,8085.6,"local gates fed from the tap nearest along the trunk: descriptor branch 277-290 ps, branches 280-309 ps; --only slack,electrical passes; 157 ECO buffers at 132 ends, none left alone; clock report met; idle power 11.1% at TT, 14.9% at SS"
signoff_rebuilt,2026-12-20,897cc87,signoff,16,8.9,0,12.2,888,0,57324,8085.6,"whole run with --record on the layout of flow_r5 and the bench of 897cc87: SIGNOFF PASS, 28 checks; mutants 28 of 30, survivor 23 (a start count synchronizer bit) besides 12"
signoff_closure,2026-12-20,d522d2e,signoff,16,8.9,0,12.2,888,0,57324,8085.6,"whole run with --record, same layout, bench with the start count, orphan and old-done checks: SIGNOFF PASS, 28 checks; setup +8.9/+167.8/+242.1 ps and function hold +34.9/+22.9/+12.2 ps at SS/TT/FF; clock latency 279.4 ps, skew 77.9 ps, port skew 34.8 ps; IR drop 1.62%; 45.3 mW; mutants 29 of 30 (survivor 12), 20 of 20; coverage 99.7% of lines, 99.1% of branches"
make_signoff_release,2026-12-20,3d6ba98,signoff,16,8.9,0,12.2,888,0,57324,8085.6,"make signoff in a clean clone, 54.2 min, exit 0: layout rebuilt from synthesis in 5.5 min (DEF identical to d522d2e's), SIGNOFF PASS with the record check 29 of 29, clock report met, idle power 11.1% at TT, layout check 41 of 41, scan shift, reset check, crossing proof and check target, both equivalence checks, hand-off views with their read-back"
release_1_0,2026-12-20,3d6ba98,signoff,16,8.9,0,12.2,888,0,57324,8085.6,"signoff run --release on the same build, 21.0 min, exit 0: SIGNOFF PASS, 29 checks, nothing pending; 130 of 131 figures equal to d522d2e's run (the bench's wall time differs)"
awready_hold,2026-12-20,3d6ba98,hold diagnosis,16,,,,,,,,"the nine hold buffers from axi_awready came from the route stage's hold repair on global routes, asked by FF hold at u_write_address.out_data[31]/D (-36.0 ps, required 258.9, arrival 222.9) with the AW gate's clock 40.8 ps later than extracted; corners mixed in one session 0 ps, reference picked before wires 5.7 ps; final layout at out_data[31] without them FF hold -4.8 ps and SS setup +169.6 ps, with them +78.8 and +9.0 ps; no change made"
vt_swap_r1,2026-12-20,e03e46c,vt swap,16,8.5,0,12.1,,,57324,8085.6,"release 1.0's finish database, one pass by slack with RVT then LVT tried for each cell: 7,875 swaps (SL to L 1,248, SL to R 2,593, L to R 4,034); session's SS leakage estimate 0.376 of 0.618 mW (61%); the remaining SLVT cells had had 50 to 100 ps before other cells on their paths used it; this run's script differs from the committed stage"
vt_swap_r2,2026-12-20,e03e46c,vt swap,16,6.9,0,12.2,,,57324,8085.6,"passes SL to R, SL to L, L to R: 6,881 swaps, leakage estimate 61%; position_ends[14][5] fell to +6.9 ps because registers on its launch clock leaf were swapped later and moved the leaf's arrival; this run's script differs from the committed stage"
vt_swap_r3,2026-12-20,e03e46c,vt swap,16,5.7,0,12.1,,,57324,8085.6,"passes SL to L, then L to R, registers on the clock net watched: 8,953 swaps, leakage estimate 46%; position_ends[13][6] fell to +5.7 ps through the worst-slew merge at carry outputs fed by other swapped paths; this run's script differs from the committed stage"
vt_swap_r4,2026-12-20,e03e46c,vt swap,16,8.5,0,12.1,,,57324,8085.6,"as r3 with every end read after the passes and 264 swaps on or beside 9 paths under their floor undone: 8,689 swaps (SL to L 4,090, SL to R 1,485, L to R 3,114), 0 ends under their floor, shift-mode ends checked; session figures; the database of release 1.1"
vt_swap_checks,2026-12-20,e03e46c,signoff frozen slack clocks,16,9.2,0,12.2,,,57324,8085.6,"signoff --only frozen,slack,clocks,electrical,goals on vt_swap_r4: frozen 26 of 26 (0 added, removed, moved, rerouted; 8,689 resized), slack 45 of 45, electrical 13 of 13; setup +9.2 ps at SS, hold +12.15 ps at FF in both modes; every clock goal within 1 ps of release 1.0; idle power 10.8% at TT, 12.7% at SS; leakage at SS 0.369 of 0.780 mW idle, 0.305 of 0.647 busy; clock report within 0.4 ps; layout check 41 of 41, scan shift and equivalence of the swapped netlist pass"
signoff_vt_swap,2026-12-20,a733370,signoff,16,9.2,0,12.2,888,0,57324,8085.6,"whole run of signoff/fbc_vt_swap.toml with --record on the layout of vt_swap_r4, 28.3 min: SIGNOFF PASS, 29 checks; frozen 26 of 26; setup +9.2/+148.0/+222.1 ps and function hold +34.5/+23.8/+12.2 ps at SS/TT/FF, shift hold the same; clock latency 279.4 ps, skew 77.9 ps, port skew 34.3 ps; IR drop 1.62%; 45.13 mW; mutants 29 of 30 (survivor 12), 20 of 20; coverage 99.7% of lines, 99.1% of branches; its extraction equals the one of release 1.0's finish layout but for the driver cells named in the SPEF"
make_signoff_release_1_1,2026-12-20,0f6e9f7,signoff,16,9.2,0,12.2,888,0,57324,8085.6,"make signoff in a clean clone, 160.3 min, exit 0: release 1.0 rebuilt (finish DEF MD5 2f5ac403, as release 1.0) with SIGNOFF PASS (28 checks, record 29 of 29) and all its project checks and views; the swap rebuilt to the same DEF (SHA-256 1b608606), SIGNOFF PASS fbc_vt_swap with 30 checks (lock, frozen 26 of 26, goals 41 of 41, record 29 of 29), clock report, idle power 10.8%/12.7% at TT/SS, layout check 41 of 41, scan shift, reset check, crossing proof, equivalence, targets against release 1.0, hand-off views on sign-off's extraction with read-back"
release_1_1,2026-12-20,0f6e9f7,signoff,16,9.2,0,12.2,888,0,57324,8085.6,"signoff run signoff/fbc_vt_swap.toml --release on the same build, 36.4 min alongside the end of make signoff, exit 0: SIGNOFF PASS, 30 checks, nothing pending; 135 of 136 figures equal to the make signoff run (the bench's wall time differs)"
hold_recovery_r1,2026-12-21,2ae1fde,hold recovery,16,10.1,0,-17.3,,0,55275,7921.7,"removal of the route stage's and hold ECO's hold buffers on sign-off's extraction of release 1.1, floors 10 ps on the placement estimate of the joined nets: 2,049 of 2,480 removed (route 2,011, ECO 38), 1,470 nets routed again; signoff --only parasitics,slack,frozen: frozen 14 of 14, hold at FF -17.3 ps at the line buffer's wd_in[61] with 7 ends under 0, all line-buffer write data behind removed buffers; setup at SS +10.1 ps; axi_awready ends above +130 ps in the session"
hold_recovery_r2,2026-12-21,6314f89,hold recovery,16,9.97,0,9.9,,0,55436,7933.0,"as r1 with buffers that drive a macro kept (210) and a 1 ps allowance for ends that lose slack: 1,888 removed (route 1,852, ECO 36), 1,411 nets routed again; the stage's check on sign-off's extraction: hold at FF +9.9 ps at pix_tready, setup at SS +9.97 ps at u_line_buffer.full_count[1] (layout session's figures)"
hold_recovery_r3,2026-12-21,6314f89,hold recovery,16,10.1,0,10.0,,0,55435,7933.0,"as r2 with the allowance asked of every end that a removal moves: 1,889 removed (route 1,853, ECO 36), kept 278 for hold, 8 for setup, 94 for shift mode, 210 at macro inputs, 1 for a slew limit; 1,412 nets routed again, 5,917 fillers; signoff --only parasitics,slack: 45 of 45, setup at SS +10.1 ps, hold at FF +10.0 ps; the layout of release 1.2 (DEF SHA-256 ad59c0a6)"
signoff_hold_recovery,2026-12-21,15ba981,signoff,16,10.1,0,10.0,,0,55435,7933.0,"whole run of signoff/fbc_hold_recovery.toml with --record on the layout of hold_recovery_r3: SIGNOFF FAIL on one goal, nets_rerouted 3,307 over the stage's count of 1,412 joined nets (the count now takes every net whose wires differ, 3,307, in f9240f1); 28 checks passed, frozen 14 of 14 (1,889 removed, 0 moved or resized); setup +10.1/+149.1/+222.6 ps and function hold +20.3/+16.3/+10.0 ps at SS/TT/FF, shift hold +19.7/+16.7/+10.7 ps; clock latency 279.4 ps, skew 77.8 ps, port skew 34.2 ps; IR drop 1.62%; 45.04 mW; record not compared (first run, 27 figures written); idle power 10.85% at TT, 12.79% at SS; targets against release 1.1 met but the idle ratios (pending); clock report, layout check, scan shift, equivalence and hand-off views with read-back pass"
make_signoff_release_1_2,2026-12-21,f9240f1,signoff,16,10.1,0,10.0,,0,55435,7933.0,"make signoff in a clean clone, 124 min, every part passed: release 1.0 rebuilt (finish DEF MD5 2f5ac403) with SIGNOFF PASS (29 checks, record 29 of 29) and its checks and views; release 1.1 rebuilt (DEF SHA-256 1b608606), SIGNOFF PASS fbc_vt_swap with 30 checks, checks, targets and views; the recovery rebuilt to the same DEF (SHA-256 ad59c0a6) with the same 1,889 removals, SIGNOFF PASS fbc_hold_recovery with 30 checks (lock, frozen 14 of 14, goals 51 of 51, record 29 of 29), stage check, clock report, idle power 10.8%/12.8% at TT/SS, layout check 41 of 41, scan shift, equivalence, configuration check, targets OPEN on the two pending idle ratios, hand-off views with read-back"
release_1_2,2026-12-21,f9240f1,signoff,16,10.1,0,10.0,,0,55435,7933.0,"signoff run signoff/fbc_hold_recovery.toml --release on the same build, 24.6 min, exit 0: SIGNOFF PASS, 30 checks, nothing pending; 135 of 136 figures equal to the make signoff run (the simulator's wall time differs)"
grade_trial_r1,2026-12-21,50725cd,global route,16,-707.3,-835.9,-35.7,1963,,57191,8130.6,"1.1 GHz grade trial, clk_core 909 ps, release 1.2's RTL with release 1.0's flow up to the route stage's repair on global routes: scan_in[0] into a clk_fab register timed against no common period (STA-1010, -707.3 ps), the repair stalled on it; clk_core -29.7 ps on 17 ends (decoder header table wd_in, R data into the aligner); SLVT 20.8%; figures on a fresh global route"
grade_trial_r5,2026-12-21,a3260ed,global route,16,16.4,0,2.8,821,,58743,8226.8,"1.1 GHz grade trial as r1 with scan_in bounded into clk_fab and clk_disp registers at 909 ps: placement +27.9 ps, tree before repair -46.5 ps on 97 ends (all R data into the aligner), after the route stage's repair +16.4 ps on a fresh global route (+11.4 ps in the stage's session, hold at FF -5.1 ps on 5 ends there); 649 ends under 50 ps, port paths and the unary decode the thinnest; bit-offset updates +135.4 ps (packer) and +131.3 ps (decoder), gate enables +252.2/+334.8 ps; SLVT 17.1%; overflow 574 gcell edges (821 tracks); no detailed route or extraction"
testbench_periods,2026-12-21,434cdad,bench,16,,,,,,,,"testbench at both clk_core periods: before the change the twelve runs failed at 0.909 ns on test=reset_fab (the old-done sweep ended too early); after it signoff --only lock,design,bench passes on fbc (1.0 ns) and fbc_1100 (0.909 ns, applied as 0.910), --only gatesim passes on release 1.2's netlists at both periods (f8b254b), coverage 99.691%/99.067% and mutants 29 of 30 and 20 of 20 unchanged; 1.0 ns figures unchanged; workload at 0.909 ns 4.03 Gpixel/s encode, 4.396 decode"
release_1_2_at_909,2026-12-21,242a0bb,signoff,16,-80.9,-56500,10.0,,,55435,7933.0,"signoff run signoff/fbc_1100.toml --only sdc,constrained,exceptions,clocks on release 1.2's layout: all pass at 909 ps (28 exceptions, 3,824 excepted ends); --only slack: setup at SS -80.9 ps (aligner to unary decode), 1,323 of 19,322 ends miss by 56.5 ns in all, function-mode scan_out[8] -43.2 ps against its 500 ps output delay, hold at FF +10.0 ps; the layout was built for 1000 ps"
make_signoff_periods,2026-12-21,7288cac,signoff,16,10.1,0,10.0,,0,55435,7933.0,"make signoff in a clean clone with the period-derived constraints and the testbench at both periods, 125 min, all 17 parts passed: release 1.0 rebuilt (finish DEF MD5 2f5ac403), SIGNOFF PASS fbc (29 checks, record 29 of 29, exceptions 26); release 1.1 rebuilt (DEF SHA-256 1b608606), SIGNOFF PASS fbc_vt_swap (30 checks); release 1.2 rebuilt to the same DEF (SHA-256 ad59c0a6), SIGNOFF PASS fbc_hold_recovery (30 checks, frozen 14 of 14, goals 51 of 51, record 29 of 29); every project check and hand-off part passed; fbc_1100 --only lock,design,bench,gatesim PASS (12 runs at 0.909 ns on RTL and release 1.2's netlists, workload 4.03/4.396 Gpixel/s)"
ci_clean_clone_periods,2026-12-21,7288cac,ci,16,,,,,,,,".ci/run in a clean clone with an empty environment and no ../shared, beside the make signoff run: passed in 16.3 min (fbc bench, coverage and mutants PASS, fbc_1100 bench PASS, synthesis, placement, layout check, equivalence, scan shift, early sign-off and reset check)"
grade_r1,2026-12-21,-,hold,16,20.7,0,-39.0,199,0,55396,7931.5,"scratch build at 909 ps, setup-only repair before detailed routing, hold by BUFx2 chains at the ends on the route stage's extraction: 1737 buffers at 1254 ends, 285 port ends left alone by the 55 ps a buffer setup floor; flow's extraction"
grade_r2,2026-12-21,-,hold,16,-0.2,-0.2,14.8,199,0,57533,8117.2,"scratch: hold by the router's routed repair, shift then function mode (2220 and 1654 buffers); scan_in[0] into chain 0's first register -0.2 ps under the 909 ps crossing bound with the 500 ps scan port budget; sign-off's extraction read clk_core setup 9.8 ps better and hold 3.4 ps worse on average"
grade_r3,2026-12-21,dcdc3c2,route,16,14.4,0,,204,0,,,"scratch: function-mode scan port budgets of 100 ps; routed, before the hold stage"
grade_r4,2026-12-21,dae5957,finish,16,28.2,0,15.0,156,0,57358,8143.0,"scratch: line buffer in back-to-back pairs, 844 macro inputs buffered at their pins; placement +47.5 ps (r3 +18.7), global routes +41.7 (+6.4), routed +34.0 (+14.4)"
grade_r5,2026-12-21,dae5957,finish,16,28.2,0,15.0,156,0,57358,8143.0,"r4 rebuilt in build/fbc by make finish: the same placed and final DEF (SHA-256 c8a6896e...)"
signoff_grade_r5,2026-12-21,dc91817,signoff,16,30.8,0,13.7,,0,57358,8143.0,"whole signoff run signoff/fbc_1100.toml on r5: 26 passed; crossings fails on a lockup latch behind a synchronizer first stage, gatesim on test=reset_fab of the final netlist"
grade_r8,2026-12-21,73b73f1,finish,16,21.9,0,15.0,149,0,56686,8067.0,"release 2.0's layout: first stages off the end of a clock port's run, 18.576 um decoder table gap, macro pin nets kept; 3193 hold buffers (2016 shift, 1139 function mode); 16.7% SLVT; final DEF SHA-256 6e61a13d...; flow's extraction"
slot_check,2026-12-21,73b73f1,signoff frozen,16,,,,,,56686,,"signoff run signoff/fbc_slot.toml --only lock,frozen on r8 against release 1.2's DEF rebuilt at f9240f1 (SHA-256 ad59c0a6...): ports, pins, pin order, outline, M8 and M9 unchanged (6 of 6)"
signoff_grade_r8,2026-12-21,73b73f1,signoff,16,27.2,0,10.9,,0,56686,8067.0,"whole signoff run signoff/fbc_1100.toml --record on r8: 27 passed, gatesim fails on test=reset_fab of the final netlist (tb/pending); setup +27.2/+125.6/+181.2 ps SS/TT/FF, hold +10.9 ps at FF in both modes, IR 1.72% VDD, 48.5 mW, encode 4.03 and decode 4.396 Gpixel/s"
correlation_r8,2026-12-21,49c9163,correlation,16,,,,,,56686,,"make correlation on r8, flow minus sign-off over the worst 100 ends: clk_core setup -3.9 mean, -7.6 worst; hold at FF +1.1 mean, +5.7 worst; clk_fab setup -10.4 mean"
signoff_1000_r8,2026-12-21,73b73f1,signoff,16,118.2,0,10.9,,0,56686,8067.0,"whole signoff run signoff/fbc.toml --record on r8 at 1000 ps: SIGNOFF PASS, 28 checks; setup +118.2/+216.6/+272.2 ps SS/TT/FF, hold +10.9 ps at FF in both modes, IR 1.61% VDD, 45.1 mW, workload encode 3.667 and decode 4.000 Gpixel/s"
idle_power_grade_r8,2026-12-21,73b73f1,idle power,16,,,,,,56686,,"make idle-power-grade on r8 at 909 ps: standard cells idle over busy 11.3% at TT (2.381 of 21.150 mW), 15.6% at SS (2.766 of 17.686 mW), FAIL at SS against 15%"
idle_power_1000_r8,2026-12-21,73b73f1,idle power,16,,,,,,56686,,"make idle-power on r8 at 1000 ps: standard cells idle over busy 11.4% at TT (2.255 of 19.761 mW), PASS against 15%; 16.1% at SS (2.663 of 16.574 mW), reported"
grade_r9,2026-12-21,99691a5,finish,16,15.0,0,15.0,,0,56686,8067.0,"r8 with the threshold-voltage recovery (setup and hold floors 15 ps on the flow's extraction): 9679 of 15587 cells swapped, SLVT 16.7% to 6.3%; final DEF SHA-256 ec90e9f4...; flow's extraction"
signoff_grade_r9,2026-12-21,99691a5,signoff,16,9.97,0,10.9,,0,56686,8067.0,"whole signoff run signoff/fbc_1100.toml --record on r9: SIGNOFF OPEN, 27 passed, gatesim open (tb/pending); setup +9.97 ps at SS at axi_rdata[126], under the grade's +10 ps, which the stage had read at 15.0 ps; hold +10.9 ps at FF; IR 1.72%; 48.3 mW"
idle_power_grade_r9,2026-12-21,99691a5,idle power,16,,,,,,56686,,"make idle-power-grade on r9: 10.9% at TT (2.284 of 20.896 mW), 13.5% at SS (2.296 of 17.014 mW), PASS"
grade_r10,2026-12-21,2939cdc,finish,16,20.0,0,15.0,,0,56686,8067.0,"r8 with the threshold-voltage recovery at a setup floor of 20 ps: 9421 of 15587 cells swapped (SL->L 4048, SL->R 1670, L->R 3703), SLVT 6.6%; final DEF SHA-256 71397ca5...; scan shift, layout check and equivalence of the final netlist pass; flow's extraction"
slot_check_r10,2026-12-21,2939cdc,signoff frozen,16,,,,,,56686,,"signoff run signoff/fbc_slot.toml --only lock,frozen on r10 against release 1.2's DEF rebuilt at f9240f1: ports, pins, pin order, outline, M8 and M9 unchanged (6 of 6)"
correlation_r10,2026-12-21,2939cdc,correlation,16,,,,,,56686,,"make correlation on r10, flow minus sign-off over the worst 100 ends: clk_core setup -2.3 mean, +10.4 highest (rbeat_data[94], port input wire 24.0 against 31.4 ps); hold at FF +1.1 mean, +5.7 highest"
signoff_grade_r10,2026-12-21,2939cdc,signoff,16,14.3,0,10.9,,0,56686,8067.0,"whole signoff run signoff/fbc_1100.toml --record on r10: SIGNOFF OPEN, 27 passed, gatesim open on test=reset_fab of the final netlist (tb/pending); setup +14.3/+122.4/+179.4 ps SS/TT/FF at axi_rdata[26], hold +10.9 ps at FF in both modes, IR 1.72% VDD, 48.3 mW; encode 4.03 and decode 4.396 Gpixel/s"
idle_power_grade_r10,2026-12-21,2939cdc,idle power,16,,,,,,56686,,"make idle-power-grade on r10: standard cells idle over busy 11.0% at TT (2.289 of 20.907 mW), 13.6% at SS (2.318 of 17.043 mW), PASS at both"
handoff_r10,2026-12-21,2939cdc,hand-off,16,,,,,,56686,,"make handoff on r10 with sign-off's extraction: views, constraints and chip constraints at 909 and 1000 ps and the shift set; port slacks equal at all 9 mode, corner and period cases; read-back passes"
idle_power_1000_r10,2026-12-21,2939cdc,idle power,16,,,,,,56686,,"make idle-power on r10 at 1000 ps: standard cells idle over busy 11.1% at TT (2.166 of 19.528 mW), PASS; 13.9% at SS (2.219 of 15.949 mW), reported"
signoff_1000_r10,2026-12-21,2939cdc,signoff,16,105.3,0,10.9,,0,56686,8067.0,"whole signoff run signoff/fbc.toml --record on r10 at 1000 ps: SIGNOFF PASS, 28 checks; setup +105.3/+213.4/+270.4 ps SS/TT/FF, hold +10.9 ps at FF in both modes, IR 1.61% VDD, 45.0 mW, workload encode 3.667 and decode 4.000 Gpixel/s"
ci_clean_clone_2_0,2026-12-21,2939cdc,ci,16,,,,,,,,".ci/run in a clean clone with an empty environment and no ../shared, beside the sign-off runs: passed in 25.3 min (both benches, coverage, mutants, both crossing proofs with their must-fail checks, synthesis and placement at 909 ps with their checks, equivalence, scan shift, early sign-off with the grade configuration, reset check); 20.5 min at 3a303a9"
gatesim_trace_r10,2026-12-21,2939cdc,gate-level simulation,16,,,,,,56686,,"sign-off's gate-level test=reset_fab (seed1, 0.909 ns) repeated on r10's synthesized and final netlists with a port probe and the testbench's random draws printed: ports equal to 456.7 ns, same values drawn, processes take them in another order on the final netlist; sweep meets 5 of 6 slices there; diagnostic copy with that check printing and a 90 us watchdog passes at 60.9 us"
make_signoff_2_0,2026-12-21,2e654d6,make signoff,16,14.3,0,10.9,,0,56686,8067.0,"make signoff SIGNOFF_909_FLAGS=--record SIGNOFF_1000_FLAGS=--release in a clean clone, 8 threads: 94 min, exit 0, every part passed; final DEF byte for byte r10's (71397ca5...); clock report, idle ratio (909: 11.0% TT 13.6% SS; 1000: 11.1% TT), layout checks 41/41, scan shift, equivalence of three netlists, reset check, crossing proofs, correlation and hand-off at both periods passed"
signoff_grade_2_0,2026-12-21,2e654d6,signoff,16,14.3,0,10.9,,0,56686,8067.0,"whole signoff run signoff/fbc_1100.toml --record in make signoff's clean clone: SIGNOFF OPEN, 26 passed, gatesim open on final/test=reset_fab (tb/pending, the testbench's cause); the same 27 figures as r10's run"
signoff_release_2_0_1000,2026-12-21,2e654d6,signoff,16,105.3,0,10.9,,0,56686,8067.0,"whole signoff run signoff/fbc.toml --release in make signoff's clean clone: SIGNOFF PASS, 28 passed, record 29 of 29 within bounds; lock not applicable in the clone"
signoff_release_2_0_909,2026-12-21,2e654d6,signoff,16,14.3,0,10.9,,0,56686,8067.0,"whole signoff run signoff/fbc_1100.toml --release in make signoff's clean clone: SIGNOFF FAIL, 27 passed, gatesim failed on the pending final/test=reset_fab (a release run allows no open item); record 29 of 29"
ci_clean_clone_2_0_release,2026-12-21,8ba0286,ci,16,,,,,,,,".ci/run in a clean clone with an empty environment, after release 2.0's documents: passed in 21.2 min"
fifo_pdr_whole_tasks,2026-12-21,1a0acd5,formal,16,,,,,,,,"display FIFO crossing tasks fast/slow resets and beats in prove mode with property-directed reachability (abc pdr), scratch copy, 60 min each: timed out; the two overlap properties and the held-reset property proven in both resets tasks, progress, storage-port and RTL storage checks and every beat property left open"
fifo_reach_proof,2026-12-21,dfc4c5a,formal,16,,,,,,,,"make crossing-proof with the new unbounded tasks fast_reach and slow_reach (the two overlap properties and the held-reset property, abc pdr): PASS in 268 and 390 s beside other runs, crossing-proof 6.5 min in all; make crossing-proof-check: reach_late (level first stage two edges late) fails on the read-side overlap, as it must"
drc_seeds_2_0,2026-12-21,2e654d6,signoff,16,,,,,0,56686,,"signoff run signoff/fbc.toml --only drc --seed 1 to 4 on release 2.0's layout (final DEF 71397ca5...), 2 cores each: PASS in each, 59 windows a draw; with the release run's draw 295 windows checked, 286 of them with distinct contents of the die's 294"
ci_clean_clone_2_0_reach,2026-12-21,43da616,ci,16,,,,,,,,".ci/run in a clean clone with an empty environment, with the unbounded FIFO tasks and their must-fail task in the crossing proofs: passed in 21.6 min"
tb_order_before,2026-12-21,d3329e8,gate-level simulation,16,,,,,,56686,,"signoff run signoff/fbc_1100.toml --only gatesim on release 2.0 (final DEF 71397ca5...) with the locked testbench: OPEN, 23 of 24; final/test=reset_fab fails from every start, slices 00101111 of 6 after 12 passes"
tb_order_mutant26,2026-12-21,eec7c97,signoff,16,,,,,0,56686,8067.0,"signoff run signoff/fbc.toml --only bench,coverage,mutants,gatesim,placement,goals on release 2.0 with per-process random streams: all pass, but mutants 28 of 30 (mutant 26, the display FIFO storage written every cycle, survives at 1.0 ns); test=raw gained a 2 us display stall (d0206ca), which catches it"
tb_order_ports,2026-12-22,4abd8c8,gate-level simulation,16,,,,,,56686,,"port traces (scripts/port_trace.sv) in sign-off's gate-level builds of release 2.0: synthesized, final and RTL runs equal from 150 ns to the end of reset_fab at 0.909 ns, reset_core at 0.909 and 1.0 ns and raw at 1.0 ns; with the testbench of d3329e8 the netlists differ at 457.6 ns (reset_fab, 0.909) and 543.9 ns (reset_core, 1.0)"
tb_order_simulators,2026-12-22,4abd8c8,simulation,16,,,,,,,,"twelve tests at 0.909 and 1.0 ns on the RTL in sign-off's simulator and in the four-state simulator: 24 pass in each, with equal notes, times and figures; at eec7c97 reset_core at 0.909 ns differed from 3.3 us (review finding TB1)"
tb_order_after_1100,2026-12-22,4abd8c8,signoff,16,,,,,0,56686,8067.0,"signoff run signoff/fbc_1100.toml --only bench,coverage,mutants,gatesim,placement,goals on release 2.0: all pass in 10.4 min; gatesim 24 of 24 with final/test=reset_fab from every start; coverage 99.691/99.067%; mutants 29/30 and 20/20 (survivor 12); encode 4.034 and decode 4.400 Gpixel/s; decode latency 10 cycles"
tb_order_after_1000,2026-12-22,4abd8c8,signoff,16,,,,,0,56686,8067.0,"signoff run signoff/fbc.toml --only bench,coverage,mutants,gatesim,placement,goals on release 2.0: all pass in 10.0 min; gatesim 24 of 24; coverage 99.691/99.067%; mutants 29/30 and 20/20 (survivor 12); encode 3.667 and decode 4.000 Gpixel/s; make reset-x-check and make scan-shift on the final netlist pass"
ci_clean_clone_tb_order,2026-12-22,1581f0d,ci,16,,,,,,,,".ci/run in a clean clone with an empty environment and no ../shared, with the testbench independent of process order, beside a make signoff run: passed in 10.6 min (fbc bench 17 of 17, coverage, mutants; fbc_1100 bench 17 of 17; crossing proofs with their must-fail tasks; synthesis, placement, layout check, both equivalence checks, scan shift, early sign-off at 909 ps, four-state reset check)"
make_signoff_tb_order,2026-12-22,1581f0d,make signoff,16,14.3,0,10.9,,0,56686,8067.0,"make signoff in a clean clone with the repaired testbench, 8 threads: 46 min, exit 2; final DEF byte for byte release 2.0's (71397ca5...); every part passed but both whole sign-off runs, which failed the record check alone (bench_decode_latency_cycles 10, recorded as 11); at 0.909 ns the other 27 checks passed, gatesim 24 of 24"
record_bench_tb_order,2026-12-22,4c21027,signoff,16,,,,,,,,"signoff run signoff/fbc_1100.toml --only bench --record and the same on signoff/fbc.toml: 14 bench figures a configuration renewed; decode latency 10 cycles at both periods, 0.909 ns encode 4.034 and decode 4.400 Gpixel/s"
make_signoff_tb_order_r2,2026-12-22,4c21027,make signoff,16,14.3,0,10.9,,0,56686,8067.0,"make signoff in a clean clone, 8 threads: 51 min, exit 0, all seven parts passed; final DEF 71397ca5...; SIGNOFF PASS fbc_1100 (28 checks, record 29 of 29, gatesim 24 of 24) and SIGNOFF PASS fbc (28 checks), lock not applicable in the clone; setup +14.3 ps (909) and +105.3 ps (1000) at SS, hold +10.9 ps at FF; idle ratio 10.9% TT and 13.6% SS at 909, 11.1% TT at 1000; no --record, not a release"
ci_clean_clone_tb_order_r2,2026-12-22,b71885d,ci,16,,,,,,,,".ci/run in a clean clone with an empty environment and no ../shared, after the renewed bench record: passed in 11.5 min"
ci_clean_clone_documents,2026-12-22,cc7ee23,ci,16,,,,,,,,".ci/run in a clean clone with an empty environment and no ../shared, after the document corrections (no RTL, constraint, flow or testbench change): passed in 11 min"
