run,level,stage,commit,outline_um,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,note
S1,pvf_sector,place,pre-306c42a,89.64x69.12,+32.9,0,+13.4,,,,48.6,12276,N_MAC 8; outline from an assumed 10% repair growth
S2,pvf_sector,place,pre-306c42a,86.40x67.23,+47.9,0,+21.5,,,,52.0,12281,N_MAC 8; outline shrunk to the measured growth
S3,pvf_sector,place,pre-306c42a,86.40x67.23,+62.3,0,+1.7,0,,,54.3,12559,N_MAC 8; platform's narrow cells barred at layout too
S4,pvf_sector,place,pre-306c42a,86.40x67.23,+26.1,0,-20.5,0,,,61.7,15421,N_MAC 12 in the old outline
S5,pvf_sector,place,306c42a,94.176x72.90,+35.7,0,+4.6,0,,2597,52.2,15406,N_MAC 12; outline re-derived; global-route estimate +45.5 ps
T0,pvf_top,place,pre-8e7cab8,480.654x243.0,-172,,,,,,,,stand-in partition 110.16x86.40; vertex-finder kernel products and east half sum too long in the RTL
T1,pvf_top,place,8e7cab8,416.718x216.0,+28.9,0,+15.0,0,,2424,11.0,17098,partition 94.176x72.90; spine 59.94 um; 231 nets past the PLL
B1,pvf_sector,cts,pre-ea5b8d3,94.176x72.90,+28.9,,-16.4,,,,,,hold repair ran out of buffers at the memory data pins (wclk at 149 ps behind two 25 fF pins on one leaf)
B2,pvf_sector,detailed route,pre-ea5b8d3,94.176x72.90,,,,0,,,,,199 feature-memory pins without access point; macro origin off the M4 track grid
B3,pvf_sector,signoff,pre-ea5b8d3,94.176x72.90,+146.0,0,+11.0,0,0,,58.1,19881,first whole sign-off; IR 1.23% VDD at u_hist_ram_1
B4,pvf_sector,signoff --only,pre-ea5b8d3,94.176x72.90,+132.8,0,+10.9,0,0,3626,,,memory-grid M5 straps; IR 0.42%; two slew misses on delay-cell outputs
B5,pvf_sector,signoff,ea5b8d3,94.176x72.90,+132.8,0,+13.2,0,0,2883,56.4,19394,whole sign-off OPEN on record only; power 25.6 mW
B6,pvf_sector,signoff,22f1c12,94.176x72.90,+132.8,0,+13.2,0,0,2883,56.4,19394,SIGNOFF PASS; 28 checks passed
C1,pvf_top,cts,pre-7870f4c,416.718x216.0,-78,,,,,,,,placed partition abstract with a 440 fF clock pin; forwarded clocks 314 and 414 ps off the mean
C2,pvf_top,cts,pre-7870f4c,416.718x216.0,-148,,,,,,,,clk_scan tree built in shift resized 282 cells of the functional trees
C3,pvf_top,cts,pre-7870f4c,416.718x216.0,-29.7,,,,,,,,ingress registers 200 um from their pins
C4,pvf_top,signoff,pre-7870f4c,416.718x216.0,-166,,,,21,,,,shift setup at ring_in; scan_in slew 0.604 ns; M9.W.5 at the 10 um pads; no workload power
C5,pvf_top,signoff,7870f4c,416.718x216.0,+170,0,+1.5,0,0,2690,12.1,18978,setup at SS; hold at FF; IR VDD 1.975% VSS 1.76% VDDA 0.40%
C6,pvf_top,signoff --only power ir,7870f4c,416.718x216.0,,,,,,,,,power 212.7 mW; IR VDD 1.975% VSS 1.762% VDDA 0.398%; own ir-levels check passes (sums 2.392% and 2.157% of 3%)
B7,pvf_sector,signoff,0d0971e,96.12x74.52,+138.3,0,+10.8,0,0,2895,54.2,19539,SIGNOFF PASS; outline re-derived from the routed area; scan input arcs in the views; 80 ps shift window for clk_ring
C7,pvf_top,route,pre-297d48c,424.494x219.24,-230.2,-6991.4,+28.5,0,,2686,12.1,19371,scan joints through the new views' scan arcs timed as clk paths in func; cut in func
C8,pvf_top,route,pre-297d48c,424.494x219.24,-63.6,-152.9,+6.7,0,,,,19614,shift setup at ring_in behind FF hold padding; FF hold passes later run without wire coupling
C9,pvf_top,flat timing,pre-1c50ac4,424.494x219.24,-32.9,-191.4,-7.7,,,,,,func setup at a scan joint that -to missed in flat (-through since); shift FF hold in one partition from clk_ring to clk registers; ring tree root delay in the tree step
C10,pvf_top,flat timing,pre-1c50ac4,424.494x219.24,+131.0,0,-7.0,,,,,,the scan tree balanced the root delay away; delay moved after the scan tree
C11,pvf_top,signoff,a24f529,424.494x219.24,+149.2,0,+7.4,0,0,2724,,19360,make signoff from a clean checkout; FAIL on ir (old die's supply sources) and on two stale pending rows
C12,pvf_top,signoff,6a678d2,424.494x219.24,+149.2,0,+7.4,0,0,2724,,19360,SIGNOFF PASS at both levels and every own check; make signoff from a clean checkout with --record; 125 min on 8 threads
B8,pvf_sector,signoff,13a6b6f,96.12x74.52,+65.9,0,+8.8,0,0,2648,50.5,16001,SIGNOFF PASS; timing aim off; hold on global routes; chains by leaf; M5 straps at the channel ends; IR 0.417% VDD 0.40% VSS; 435 hold cells; DRC seeds 11 and 23 pass
C13,pvf_top,signoff,13a6b6f,424.494x219.24,+39.3,0,+4.9,0,0,2667,,19073,SIGNOFF PASS; timing aim off; 826 hold cells; IR 1.855% VDD 1.966% VSS 0.398% VDDA; 212.3 mW; own checks pass; top DRC seeds stopped unfinished
R1,pvf_sector,signoff,b992e89,96.12x74.52,+65.9,0,+8.8,0,0,2648,50.5,16001,release run: make signoff --record from a clean checkout; SIGNOFF PASS and release bars PASS; layout equal to B8
R1,pvf_top,signoff,b992e89,424.494x219.24,+39.3,0,+4.9,0,0,2667,,19073,release run: SIGNOFF PASS and release bars PASS; own checks pass; layout equal to C13; DRC seeds 11 and 23 judged no marker
C14,pvf_top,clock tree,pre-d8b8cdf,424.494x219.24,,,,,,,,,hold on global routes at FF and SS; the repair's default padding of ends that meet the margin: 959+552+160+37 hold cells; -hold_missed_only from then on
B9,pvf_sector,signoff,577740e,96.12x74.52,+65.8,0,+4.2,0,0,2626,50.2,15632,hold repair pads only ends that miss; 66 hold cells; signed off whole in R2; DRC seeds 11 and 23 judged no marker
C15,pvf_top,flat timing,pre-d8b8cdf,424.494x219.24,+38.2,0,-11.9,,,,,,sign-off --only slack passes (hold +7.2 ps at FF); flat shift hold fails in the partitions: one fixed ring tree delay cell left clk_ring 11 to 27 ps behind clk at SS
C16,pvf_top,signoff,577740e,424.494x219.24,+46.3,0,+7.1,0,0,2595,,17813,ring lag measured (three cells; 64 to 80 ps at SS); 241 hold cells; chain by leaf; signed off whole in R2
R2,pvf_sector,signoff,577740e,96.12x74.52,+65.8,0,+4.2,0,0,2626,50.2,15632,release run of 1.1: make signoff --record from a clean checkout; SIGNOFF PASS; release bars PASS at b056c0e; layout equal to B9
R2,pvf_top,signoff,577740e,424.494x219.24,+46.3,0,+7.1,0,0,2595,,17813,release run of 1.1: SIGNOFF PASS; own checks pass; release bars PASS at b056c0e; hand-off 43 files; layout equal to C16; DRC seeds 11 and 23 judged no marker
B10,pvf_sector,signoff,fdf5410,96.12x71.82,+64.7,0,+3.4,0,0,2624,52.1,15624,outline re-derived from R2's routed area (52.1% routed; 51.2% at global placement); 73 hold cells; signed off whole in R3 and R4; DRC seeds 11 and 23 judged no marker
C17,pvf_top,route,pre-3dc0d4f,424.494x213.84,,,,0,,,,,new die and bumps (columns 22 um apart; M8 1.5 um straps every 2.5 um); root delay cells only: routed ring lag 59.5 to 85.0 ps at SS
C18,pvf_top,route,pre-3dc0d4f,424.494x213.84,,,,0,,,,,ring lag trimmed per partition to 40 ps on global routes: routed 21.3 to 38.2 ps at SS and 11.9 to 22.0 ps at FF
C19,pvf_top,signoff,fdf5410,424.494x213.84,,,,0,,,,18839,trim to 50 ps; run R3: electrical failed (scan enable slew 333 ps at a forwarded clock gate against 320); IR 1.321% VDD and 1.370% VSS; run stopped after ir
R3,pvf_sector,signoff,fdf5410,96.12x71.82,+64.7,0,+3.4,0,0,2624,52.1,15624,make signoff --record from a clean checkout; partition SIGNOFF PASS; layout equal to B10
R3,pvf_top,signoff,fdf5410,424.494x213.84,,,,0,,,,18839,electrical FAIL (slew); stopped by hand after ir; not a release
C20,pvf_top,signoff,7f3f70e,424.494x213.84,+50.6,0,+5.4,0,0,2671,,18842,scan enable and test mode trees repaired with their case analysis lifted; ring lag 40.5 to 60.3 ps at SS and 20.8 to 33.3 ps at FF; 264 hold cells; signed off whole in R4; DRC seeds 11 and 23 judged no marker
R4,pvf_sector,signoff,7f3f70e,96.12x71.82,+64.7,0,+3.4,0,0,2624,52.1,15624,release run of 1.2: make signoff --record from a clean checkout; SIGNOFF PASS; layout equal to B10
R4,pvf_top,signoff,7f3f70e,424.494x213.84,+50.6,0,+5.4,0,0,2671,,18842,release run of 1.2: SIGNOFF PASS; own checks pass; IR 1.321% VDD 1.370% VSS; layout equal to C20; DRC seeds 11 and 23 judged no marker
M1,pvf_sector,metal eco,9afdfde,96.12x71.82,,,,,0,,,,scratch start (release 1.2 with 45 spares added by hand); 21 nets rerouted; frozen and routing PASS; not kept
M2,pvf_sector,metal eco,7ed7150,96.12x71.82,,,,,0,,,,trial patch on the spares of 42aefd4; 20 nets rerouted; cells added 2 (tie spares) removed 0 resized 0 moved 0; frozen and routing PASS; timing not run
C21,pvf_top,final,323d117,424.494x213.84,+37.4,0,+5.6,,,2671,,18842,C20 rebuilt at 4 threads: layout byte for byte equal to C20; setup from the flow's final report at SS and hold at FF read on the final extraction
C22,pvf_top,final,323d117,424.494x213.84,+81.4,0,+0.3,,,2667,,18604,lock constraint of b056c0e (top synthesized again): 42 failing ends after placement; 204 clk leaf buffers; 287 hold cells
C23,pvf_top,final,323d117,424.494x219.24,+37.0,0,-9.3,,,2571,,17903,partition views outline and die of B9 (top synthesized again): 23 failing ends after placement; 198 clk leaf buffers; 279 hold cells; hold at FF missed in shift
C24,pvf_top,final,323d117,424.494x219.24,+109.2,0,+1.1,,,2636,,17850,both of C22 and C23: placement equal to C16 cell for cell; 114 clk leaf buffers; 255 hold cells
C25,pvf_top,final,323d117,424.494x219.24,+29.4,0,+7.6,,,2583,,17825,C24's placement with the constraints of 1.2: 226 hold cells
C26,pvf_top,cts,b056c0e,424.494x219.24,,,,,,,,,flow of 1.1 with placement seed 2 (change not kept): stopped at 83.6 ps ring lag against the 80 ps stop
C27,pvf_top,final,b056c0e,424.494x219.24,+38.9,0,-15.0,,,2693,,18395,flow of 1.1 with placement seed 3 (change not kept): 58 failing ends after placement; 136 clk leaf buffers; 238 hold cells; hold at FF missed in shift
C28,pvf_top,final,b056c0e,424.494x219.24,+69.1,0,+1.5,,,2589,,17958,flow of 1.1 with placement seed 4 (change not kept): 80 failing ends after placement; 110 clk leaf buffers; 294 hold cells
C29,pvf_top,final,323d117,424.494x213.84,+44.2,0,+2.9,,,2603,,18242,flow of 1.2 with placement seed 2 (change not kept): 26 failing ends after placement; 116 clk leaf buffers; 286 hold cells
C30,pvf_top,final,323d117,424.494x213.84,+36.1,0,+7.2,,,2679,,18825,flow of 1.2 with placement seed 3 (change not kept): 79 failing ends after placement; 119 clk leaf buffers; 288 hold cells
C31,pvf_top,final,323d117,424.494x213.84,+44.1,0,+4.2,,,2662,,18685,flow of 1.2 with placement seed 4 (change not kept): 79 failing ends after placement; 169 clk leaf buffers; 221 hold cells
M3,pvf_sector,metal eco,d160357,96.12x71.82,,,,,0,,,,trial patch of M2 on the release layout B12 (spares and decap fill); 20 nets rerouted; cells added 2 (tie spares) removed 0 resized 0 moved 0; frozen and routing PASS; timing not run
B11,pvf_sector,signoff --only,dd9efc0,96.12x71.82,,,,0,0,2624,52.1,15624,decap fill after the ECO stage: 14674 RVT decaps on 95.4% of the free row area; placement routing grid drc lvs pass; wiring unchanged
C32,pvf_top,signoff --only,cb3d72d,424.494x213.84,,,,0,0,2608,,18290,decap fill after routing: 75506 RVT decaps on 99.0% of the free row area; placement routing grid lvs and drc pass; final.v without fill
B12,pvf_sector,signoff,38f45bd,96.12x71.82,+67.7,0,+0.05,0,0,2654,52.6,15818,18 spare islands (234 spares) after global placement and decap fill (14488 decaps); hold at FF on the feature memory's write data; 81 hold cells; signed off whole in R5 and R7; DRC seeds 11 and 23 judged no marker
C33,pvf_top,signoff,38f45bd,424.494x213.84,+47.9,0,+5.5,0,0,2663,,18937,28 spare islands (364 spares) and decap fill (75563 decaps); buffer_ports after setup repair; hold repair on extracted routes with extra hold for input port registers; 471 hold cells; ring lag 43.3 to 72.6 ps at SS and 17.0 to 29.2 ps at FF; signed off whole in R7
R5,pvf_sector,signoff,d160357,96.12x71.82,+67.7,0,+0.05,0,0,2654,52.6,15818,first clean checkout of the islands and the fill: SIGNOFF PASS; layout equal to B12
R5,pvf_top,signoff,d160357,424.494x213.84,,,-1.5,0,,,,18886,slack failed: hold in shift at FF -1.5 ps from u_top_ring.kern_update[3] to u_vertex_find.kern_bank[3]; stopped after the ir check
R6,pvf_sector,signoff,9a032ea,96.12x71.82,,,,,,,,,stopped in the partition's sign-off: the flat check failed on the same top layout in the working build (hold in shift -6.9 ps at FF on trk_data)
R7,pvf_sector,signoff,38f45bd,96.12x71.82,+67.7,0,+0.05,0,0,2654,52.6,15818,release run of 1.3: make signoff --record from a clean checkout; SIGNOFF PASS; layout equal to B12; release bars SIGNOFF PASS
R7,pvf_top,signoff,38f45bd,424.494x213.84,+47.9,0,+5.5,0,0,2663,,18937,release run of 1.3: SIGNOFF PASS; release bars SIGNOFF PASS; IR 1.323% VDD 1.372% VSS; layout equal to C33; own checks failed scan shift on the spare flops at 38f45bd and pass at a356c9f
M4,pvf_sector,eco signoff,bb72c12,96.12x71.82,-209.2,-209.2,+0.05,,0,2654,52.6,15818,trial patch through the ECO round and the partition's ECO configuration (lock size structure frozen placement routing timing goals record); frozen and routing PASS; setup FAIL on the trial's gate chain; record has no row
M4,pvf_top,eco signoff,98649d1,424.494x213.84,+47.9,0,+5.5,,,,,18937,top ECO configuration on the trial's partition views (lock frozen timing levels); timing PASS with release 1.3's figures; levels FAIL (partial partition run); frozen refused as the start is the final layout and open by a tool row
M5,pvf_sector,eco signoff,0c0af28,96.12x71.82,,,,,,,,,partition ECO configuration pointed at release 1.3's unpatched layout: equiv and rtl FAIL on u_score_out.score_data[0] with six limit_pipe registers unpartnered
M6,pvf_sector,eco,56ee59d,96.12x71.82,+67.7,0,+0.042,0,0,2654,52.6,15818,release 1.3.1 metal round: 107 statements on 23 spares of six islands; 53 nets touched; 0 router violations; sign-off of the ECO configuration passed every group but record in the working build; flow timer worst setup +60.89 and hold +2.46 ps unchanged
R8,pvf_sector,signoff,33f4bc2,96.12x71.82,+67.7,0,+0.05,0,0,2654,52.6,15818,release run of 1.3.1: release 1.3's partition rebuilt (layout equal to R7) and SIGNOFF PASS
R8,pvf_top,signoff,33f4bc2,424.494x213.84,+47.9,0,+5.5,0,0,2663,,18937,release run of 1.3.1: release 1.3's top rebuilt (layout equal to R7) and SIGNOFF PASS
R8,pvf_sector_eco,signoff,33f4bc2,96.12x71.82,+67.7,0,+0.042,0,0,2654,52.6,15818,release run of 1.3.1: the metal round (layout equal to M6) and the partition's ECO configuration SIGNOFF PASS; frozen cells_added 2 (tie spares) removed moved resized 0
R8,pvf_top_eco,signoff,33f4bc2,424.494x213.84,+47.9,0,+5.5,0,0,2663,,18937,release run of 1.3.1: top ECO configuration on the patched partitions SIGNOFF PASS; frozen all 0; IR 1.323% VDD 1.372% VSS
B13,pvf_sector,signoff --only,96921b2,96.12x71.82,+63.0,0,+3.07,0,,2649,52.5,15754,release 1.4 RTL (8a067ac) with the ECO stage and final views on the sign-off's extraction (OpenROAD; the router's own read 12% more wire capacitance); ECO read +3.1 ps at FF and repaired nothing so the DEF equals the unchanged flow's; 66 hold cells; 20 worst hold ends at FF within 0.06 ps of the sign-off (2.56 ps with the old extraction); slack parasitics corners electrical clocks placement routing grid macros pass
B14,pvf_sector,signoff --only,96921b2,96.12x71.82,+67.7,0,+2.34,0,,2654,52.6,15820,B12's routed layout (release 1.3) through B13's ECO stage: read +0.0 ps at FF (old reading +2.5 ps) and added 2 delay cells on feature memory write data; 83 hold cells (81 + 2); hold gap 0.06 ps; slack parasitics corners electrical clocks placement routing pass
E1,pvf_sector,equivalence,eb6ad97,,,,,,,,,14401,make equivalence-release against release 1.3.1's reference (patched RTL synthesized at 6b232e0 in its own checkout): equivalent (exit 0) in 2.4 s; the two synthesized netlists are equal byte for byte; planted fault (gate _21022_ after the veto's last stage AO32x1 to AOI32xp33) seen (exit 1); release 1.3's unpatched netlist fails on limit_pipe[6:1]
M7,pvf_sector,metal eco,399a263,96.12x71.82,,,,,0,,,,trial patch written by query on release 1.4's baseline partition (8a067ac; 8_final.def f9167a84...): island 08 with clknet_leaf_29_clk and load _25740_/A; 20 nets rerouted; cells added 2 (tie spares) removed 0 resized 0 moved 0; frozen and routing PASS; timing not run
V1,pvf_top,views,5e13438,424.494x213.84,,,,,,,,,release 1.4 base rebuilt (DEF equal to the baseline); hand-off constraints per corner; top views against flat timing: clk ports within 3.4 ps at SS and FF; clk_ring outputs up to 7.1 ps apart at SS (over the 5 ps window); a second checkout reuses the build with no stage redone
C40,pvf_top,signoff --only,8a067ac,424.494x213.84,+51.7,0,+4.84,,,2643,,18577,release 1.4 baseline top (unchanged flow) whose ECO stage and final SPEF took the router's extraction (9.7% more net capacitance than the sign-off's); ECO read -12.5 ps at FF and added 40 cells; 287 hold cells at FF; make hold-gap-top FAIL 1.13 ps in func and 5.12 ps in shift (15 of 44 ends); figures from the slack check of the baseline build's whole sign-off run
C41,pvf_top,signoff --only,3d4b0f3,424.494x213.84,+51.7,0,+4.84,,,2643,,18576,C40's routed layout through the ECO stage and final SPEF on the sign-off's extraction (extract.tcl; equal to the sign-off's file) with a 1.5 ps margin and two rounds; ECO read -11.2 ps at FF and added 39 cells; round 2 repaired nothing; 286 hold cells at FF; hold-gap-top 0.08 ps on 40 ends and FAIL 2.21 ps on 2 ring synchronizers behind the OA222x2 clock mux (placement tool's timer); slack parasitics corners electrical pass
C34,pvf_top,final,pre-3d97c50,424.494x213.84,+55.8,0,+2.5,,,2662,,18820,trial on release 1.3's partition: 50 um bound on tree wire; ring lag 59.7 to 76.9 ps at SS over the check's 75; offsets -18.9 to +8.8 ps; 334 hold cells with 63 from partition outputs and none needed; flat hold at FF
C35,pvf_top,cts,pre-3d97c50,424.494x213.84,,,,,,,,,trial: 60 um bound on tree wire; stopped in the ring lag stage at 87.4 ps on global routes
C36,pvf_top,final,pre-3d97c50,424.494x213.84,+49.5,0,,,,2655,,18741,trial on release 1.3's partition: 80 um bound; ring lag 44.6 to 65.7 ps at SS; offsets -16.6 to +5.8 ps (shift); worst clk tree stage slew 51.4 ps at SS against 74.2 in C33
C37,pvf_top,signoff --only,94c48d0,424.494x213.84,+39.3,0,+4.8,,,2654,,18699,release 1.4's partition; seed 1; 80 um bound; no extra port hold; slack electrical clocks pass; offsets -15.6 to +9.8 ps; 262 hold cells; flat hold at FF +3.0 func +2.4 shift
C38,pvf_top,signoff --only,94c48d0,424.494x213.84,+47.7,0,+7.8,,,2657,,18795,as C37 with placement seed 2 (variant); slack electrical clocks pass; offsets -20.9 to +8.1 ps; 263 hold cells; flat hold at FF +3.0 func +1.8 shift (track inputs)
R9,pvf_sector,signoff,842618c,96.12x71.82,+63.0,0,+3.07,0,0,2649,52.5,15754,release run of 1.4: make signoff --record from a clean checkout; SIGNOFF PASS; 66 hold cells; flow and sign-off 40 worst hold ends at FF within 0.06 ps; DEF f9167a84
R9,pvf_top,signoff,842618c,424.494x213.84,+47.8,0,+6.36,0,0,2662,,18691,release run of 1.4: SIGNOFF PASS; every own check passes; flat setup +47.4 hold +3.1 ps at FF; offsets -20.5 to +16.8 SS and -5.8 to +20.6 FF; 274 hold cells; IR 1.322% VDD 1.371% VSS; DEF 7fa39a13
C43,pvf_top,signoff --only,842618c,424.494x213.84,+55.0,0,+6.07,,,,,,R9's flow with TOP_PLACE_SEED=2 (variant); slack electrical clocks pass; offsets -13.8 to +8.0 SS and -4.7 to +15.3 FF; 224 hold cells; flat hold shift FF -4.4 ps inside u_sector_4 (core reset into its clk_ring synchronizer)
C44,pvf_top,cts,842618c,424.494x213.84,,,,,,,,,trial: repair_clock_nets at 50 um after the tree command; ring tree stage stopped with clk_ring lag -145.8 to 136.0 ps; dropped
L1,pvf_top,bench,842618c,,,,,,,,,,first event of a coefficient epoch: the bench cases run on eight cases written to the build folder (64 tracks of one partition one every 3 clocks) with a probe printing the bench's latency queues; 95 and 301 clocks in partitions 0 1 4 5 and 96 and 302 in 2 3 6 7; later events 94 and 299; BENCH PASS; same figures on 96a4aff
T1,pvf_top,bench,b48ab78,,,,,,,,,,bench run ring_reset_held (ring reset alone during a relock and inside the stretch after rst_n): fails on the RTL of f4e6b75 (16 of 17 bench items; time-out with 3 events still expected after 3000 clocks; vertex and score mismatches after the next update); passes on 96a4aff with seeds 1 to 12 and +ring_ns=20
R10,pvf_sector,signoff,6787ba2,96.12x71.82,+67.7,0,+4.67,0,0,2644,52.4,15784,release run of 1.5: make signoff --record from a clean checkout; SIGNOFF PASS (lock not applicable: no lock folder beside the checkout); release bars PASS 29; 79 hold cells; Gray bound slack +109.5 ps at SS; flow and sign-off 41 worst hold ends at FF within 0.05 ps; IR VSS 0.928%; DEF 5a5fc747
R10,pvf_top,signoff,6787ba2,424.494x213.84,+45.0,0,+3.97,0,0,2674,,18796,release run of 1.5: SIGNOFF PASS; every own check passes; flat setup +43.9 hold +3.9 ps at FF; Gray bound slack +87.3 ps and skew at most 566.2 ps at SS; offsets -23.0 to +2.2 SS and -1.7 to +11.2 FF; 225 hold cells; view-timing scan_out 5.95 ps at SS; hold-gap-top 17 ends up to 3.74 ps; DEF fef8d54d
C45,pvf_top,signoff --only,6787ba2,424.494x213.84,+18.7,0,+4.64,,,,,,R10's flow with TOP_PLACE_SEED=2 on R10's partition: slack electrical clocks pass; worst setup the top's Gray bound (drop_count[4]); flat setup +18.7 hold +4.6 ps; offsets -29.3 to +4.5 SS and -2.4 to +13.5 FF; 302 hold cells; ir-levels not applicable (no whole top sign-off); DEF 6b9e047e
M8,pvf_sector,metal eco,3fa3121,96.12x71.82,,,,,0,,,,trial patch written by query on release 1.5's partition (DEF 5a5fc747 as R10): 13 spares used; router 0 violations; frozen 3 of 3 and routing 6 of 6 PASS; timing not run
