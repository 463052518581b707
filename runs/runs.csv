run,level,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
aou_slice_place_1,aou_slice,placement,25.5,0.0,-6.2,0.099,,5479,outline 101.088 x 106.920 from the first synthesis; floorplan check passed
aou_slice_place_2,aou_slice,placement,32.0,0.0,-7.1,0.099,,5479,second netlist of 20820 cells; outline unchanged; floorplan check passed
aou_place_1,aou,placement (stopped at check_setup),44.8,0.0,-7.5,0.099,,51752,density 0.45; 2 unconstrained endpoints; top clk chains of 560 flops
aou_place_2,aou,placement (stopped at check_setup),17.1,0.0,-6.7,0.099,,51788,density 0.5; same two faults
aou_slice_place_3,aou_slice,placement,44.3,0.0,-6.3,0.099,,6188,HAZ_ENTRIES 32 and the egress queues; 24043 cells; die 113.184 x 106.920; 20 chains of at most 343 flops; floorplan check passed
aou_place_3,aou,placement,61.8,0.0,-14.7,0.099,,57017,reset constraints mended; response path one cycle shorter; die 312.768 x 218.160; 45 chains of at most 325 flops; floorplan check passed
aou_slice_route_1,aou_slice,routed (partial sign-off),61.2,0.0,-6.5,0,0,6482,functional repair only; hold missed in shift mode from bist_mode into the target store
aou_slice_route_2,aou_slice,routed (flow extraction),52.0,0.0,7.3,0,0,6469,every mode repaired at both corners; superseded by the M6 track change before sign-off
aou_slice_route_3,aou_slice,routed (whole sign-off),35.9,0.0,6.1,0,0,6441,M6 tracks at 20 nm; drop 1.16%; 20 scan_out nets with two drivers
aou_slice_route_4,aou_slice,routed (whole sign-off),30.3,0.0,7.4,0,0,6480,M5 straps every 2.7 um; dead scan_out nets removed; drop 0.65%; every layout check passes its items
aou_route_1,aou,global route (detailed route stopped),59.0,0.0,9.1,0,,58081,1554 slice pins off the top's tracks
aou_route_2,aou,floorplan (stopped),,,,,,,north copies at y 111.36 outside the core
aou_route_3,aou,global route (detailed route stopped),32.5,0.0,9.5,0,,58629,26 pins of the compare macro off the M4 grid
aou_route_4,aou,global route (detailed route stopped),13.4,0.0,6.4,0,,58536,west-facing macros moved onto M3 tracks; no change; taken back
aou_route_5,aou,routed,19.3,0.0,9.6,0,949,57875,notch M6 pins on the old tracks; edge pins among the spine's straps; M8 and M9 spaced 0.4 um
aou_route_6,aou,routed (flow extraction),39.6,0.0,5.8,0,482,58166,spine core 1.08 um inside its pin edges
aou_slice_route_5,aou_slice,routed (whole sign-off: SIGNOFF PASS),49.8,0.0,5.3,0,0,6413,egress queues packed; rtl check passes; every check passes
aou_route_7,aou,routed (whole sign-off),33.3,0.0,5.8,0,196,57965,drop 6.81%; M6.W.2 at the M5 to M8 via stacks; slew on test_mode; rst_n without a port buffer
aou_route_8,aou,routed (flow extraction),55.5,0.0,-2.3,0,454,57910,test controls repaired with case analysis lifted; port buffers restored after each repair; hold margin 6 ps
aou_route_9,aou,routed (whole sign-off),38.7,0.0,7.0,0,0,57931,hold margin 12 ps; M5 straps every 2.7 um and M8 every 10.8 um; drop 2.53%
aou_route_10,aou,routed (whole sign-off),37.5,0.0,9.9,0,0,57894,M5 straps 0.216 um every 2.7 um; M8 every 5.4 um; drop 1.49%; every check passes its items
aou_route_11,aou,routed (whole sign-off: SIGNOFF PASS),37.5,0.0,9.9,0,0,57894,same layout as aou_route_10; stale pending rows removed; supplies fed over whole M9 pins
flat_timing_1,aou,routed (flat timing of both levels),33.7,0.0,5.9,0,,,six sessions; boundary skew -15.7 to +20.0 ps
ir_levels_1,aou,routed (drop with bump feed points),,,,0,,,top VSS 2.02% with M7 pairs every 10.8 um over the slices; 1.81% with every 5.4 um; both levels 2.60%
aou_slice_route_6,aou_slice,routed (whole sign-off: SIGNOFF PASS),49.8,0.0,5.3,0,0,6413,fed at the top's M6 to M7 vias; drop 0.79%; outline goals
aou_route_12,aou,routed (whole sign-off: SIGNOFF PASS),37.5,0.0,9.9,0,0,57894,M7 pairs every 5.4 um over the slices; bumps every 43.2 um; drop 1.81%; outline goals
drc_draws_1,both,routed (DRC draws, seeds 2 to 5),,,,,0,,four more slice draws and two more top draws; no judged marker
aou_route_13,aou,routed (flow extraction),52.5,0.0,6.7,0,0,,hold margin 3 ps with chains along rows; 8002 hold buffers; old slice views
aou_slice_route_7,aou_slice,routed (flow extraction),19.1,0.0,6.0,0,0,,hold margin 3 ps; chains by clock gate; clock port buffer; ECO stage changed nothing; 1124 hold buffers
aou_route_14,aou,routed (flow extraction),4.3,0.0,8.7,0,0,,input port registers clocked 25 ps early; 6481 hold buffers with 1590 at the slice boundary; taken back
aou_route_15,aou,routed (flow extraction),54.9,0.0,4.2,0,0,,notch pins 0.096 um back; trunk repeater; 5754 hold buffers; clock transitions 54.4 ps at most; unit 168196 standard cells
aou_slice_route_8,aou_slice,routed (whole sign-off from a clean checkout: SIGNOFF PASS),29.6,0.0,8.1,0,0,,commit e35193f; same layout as aou_slice_route_7; drop 0.79%; record renewed
aou_route_16,aou,routed (whole sign-off from a clean checkout: FAIL),58.2,0.0,3.4,0,,,commit e35193f; crossings failed at a scan chain ending on a synchronizer's first stage; run stopped
aou_route_17,aou,routed (whole sign-off in a separate build folder: SIGNOFF PASS),48.3,0.0,6.6,0,0,,commit 063b952; chain end moved; 5323 hold buffers; drop 1.78%; both levels 2.57%; flat +19.1/+6.6 ps
own_checks_bad_1,both,routed (own checks on bad inputs),,,,,,,all thirteen -bad targets fail their checks as expected
aou_slice_route_9,aou_slice,routed (whole sign-off from a clean checkout: SIGNOFF PASS),29.6,0.0,8.1,0,0,,commit 79b8237; release 1.0; every recorded figure as in aou_slice_route_8
aou_route_18,aou,routed (whole sign-off from a clean checkout: SIGNOFF PASS),48.3,0.0,6.6,0,0,,commit 79b8237; release 1.0; every recorded figure as in aou_route_17; own checks and handoff passed
aou_slice_route_10,aou_slice,routed (whole sign-off from a clean checkout: SIGNOFF PASS),29.6,0.0,8.1,0,0,,commit 583cb03; DEF equal to aou_slice_route_9; drop 0.74%/0.79% under the east copies' feed points
aou_route_19,aou,routed (whole sign-off from a clean checkout: SIGNOFF PASS),48.3,0.0,6.6,0,0,,commit 583cb03; DEF equal to aou_route_18; reset simulation at five phases; both levels 2.27%/2.57%
aou_slice_place_repair_1,aou_slice,clock tree,31.7,0.0,5.7,0.099,,6299,global_placement -keep_resize_below_overflow 0; 280 placement repair cells after the tree against 1103; placement -58.5 ps
aou_slice_place_repair_2,aou_slice,clock tree,39.0,0.0,7.3,0.099,,6378,global_placement -keep_resize_below_overflow 0.2; 913 placement repair cells after the tree; placement +5.0 ps
aou_place_repair_1,aou,clock tree,9.2,0.0,7.5,0.098,,57424,global_placement -keep_resize_below_overflow 0 on the released slice views; 1563 placement repair cells after the tree against 3584; placement -160.9 ps
aou_slice_route_11,aou_slice,routed (ECO),26.0,0.0,6.7,,0,,hold delay cells HB1xp67 to HB4xp67 allowed; 748 hold buffers; flow's extraction
aou_route_20,aou,routed (ECO),9.9,0.0,11.4,,0,,hold delay cells allowed; unit 6154 hold buffers and 167208 cells; 1434 port buffers added behind delay cells
aou_slice_route_12,aou_slice,routed (ECO),21.3,0.0,1.7,,0,,a delay cell counts as a port buffer; hold repair before routing mends only the ends below 3 ps
aou_route_21,aou,routed (ECO),15.5,0.0,4.0,,0,,as aou_slice_route_12; unit 2947 hold buffers and 162851 cells
aou_slice_route_13,aou_slice,routed (ECO),35.5,0.0,6.9,,0,,placement keeps none of its own repair passes; sign-off power 10.25 mW of standard cells; slack and clocks pass
aou_route_22,aou,routed (ECO),60.1,0.0,1.3,,0,,as aou_slice_route_13; unit 2121 hold buffers and 156214 cells; flat hold +2.85 ps
aou_slice_route_14,aou_slice,routed (ECO),42.9,0.0,8.4,,0,,synthesis moves flop readers onto QN at both levels (tools/README.rst); ECO padded 273 ends
aou_route_23,aou,routed (ECO),40.3,0.0,1.2,,0,,as aou_slice_route_14; unit 2997 hold buffers and 153909 cells
aou_slice_route_15,aou_slice,routed (ECO),42.9,0.0,3.1,,0,,ECO mends only ends below its margin; margin 3 ps
aou_route_24,aou,routed (ECO),56.2,0.0,3.2,,0,,as aou_slice_route_15; unit 1995 hold buffers and 152845 cells; sign-off electrical fails on a scan_en branch sized down to HB1xp67
aou_slice_route_16,aou_slice,routed (ECO),42.5,0.0,3.3,,0,,test-control trees kept as built; sign-off electrical slack power clocks pass (setup +51.1 ps hold +1.6 ps)
aou_route_25,aou,routed (ECO),49.2,0.0,3.2,,0,,as aou_slice_route_16; unit 1762 hold buffers and 151869 cells; flat hold -1.22 ps at the slow corner (8 ends)
aou_slice_route_17,aou_slice,routed (whole sign-off from a clean checkout: SIGNOFF FAIL),51.1,0.0,1.6,0,0,,commit 6a9bf57; goals fail on the die area (12148 against 12101.7 um2); gatesim fails the reset run from one random start; record stale
aou_route_26,aou,routed (ECO),53.8,0.0,8.1,,0,,top hold margin 8 ps; flat hold +7.06 ps slow and -2.53 ps fast (86 ends); 2256 hold buffers in the unit
aou_route_27,aou,routed (ECO),54.3,0.0,3.1,,0,,BUFx12f ahead of each slice clock pin; flat hold -0.78 ps fast (22 ends); boundary skew -12.5 and -14.4 ps
aou_route_28,aou,routed (ECO),63.2,0.0,5.2,,0,,BUFx4f ahead of each slice clock pin and top hold margin 5 ps; flat hold +2.26 ps fast; 152340 cells and 2011 hold buffers
aou_slice_route_18,aou_slice,routed (ECO),43.8,0.0,3.1,,0,,outline held at 113.184 x 106.920 um with the netlist of aou_slice_route_14 (54.03%); clock tree 303 buffers one level deeper
aou_route_29,aou,routed (ECO),44.6,0.0,5.0,,0,,on aou_slice_route_18; 156275 cells and 2742 hold buffers; flat hold -1.73 ps fast; ECO repair of limits added 2360 buffers
aou_slice_route_19,aou_slice,routed (ECO),23.2,0.0,3.1,,0,,slice synthesized as in release 1.0; outline 113.184 x 106.920 um at 53.83%; clock tree 198 buffers
aou_route_30,aou,routed (ECO),39.7,0.0,5.1,,0,,on aou_slice_route_19; 154880 cells and 1537 hold buffers in the unit; flat setup +23.2 ps hold +4.35 ps; boundary skew -11.4 and -21.4 ps
aou_slice_gating_1,aou_slice,routed (flow through the ECO stage; sign-off slack and clocks passed),42.3,0.0,8.7,0,0,6261,inferred clock gates on 2203 enabled flops; 10.09 mW standard cells against 10.96; drop check fails on the released feed points (runs/clock_gating_1.rst); not adopted
aou_gating_1,aou,routed (flow through the ECO stage; sign-off slack and clocks passed),9.7,0.0,6.2,0,0,56486,inferred clock gates on 405 enabled flops; 18.65 mW standard cells against 18.92; port skew 15.5 ps (runs/clock_gating_1.rst); not adopted
aou_slice_route_20,aou_slice,routed (whole sign-off from a clean checkout: SIGNOFF PASS),30.3,0.0,1.1,0,0,,commit 90332d6; release 1.1; DEF equal to aou_slice_route_19; 45.8 mW; record 23 of 23
aou_route_31,aou,routed (whole sign-off from a clean checkout: SIGNOFF PASS),40.8,0.0,2.8,0,0,,commit 90332d6; release 1.1; DEF equal to aou_route_30; 154880 cells and 1537 hold buffers in the unit; 58.19 mW of standard cells; own checks and handoff passed but the top's shift SDC read
aou_slice_route_21,aou_slice,routed (whole sign-off from a clean checkout: SIGNOFF PASS),30.3,0.0,1.1,0,0,,commit 19793c1; release 1.2; DEF netlist and SPEF equal to aou_slice_route_20; 12 bench runs; coverage 100/100; mutants 30 of 30 and 19 of 20; record 23 of 23
aou_route_32,aou,routed (whole sign-off from a clean checkout: SIGNOFF PASS),40.8,0.0,2.8,0,0,,commit 19793c1; release 1.2; DEF netlist and SPEF equal to aou_route_31; coverage 99.7/99.7; mutants 28 of 30 and 19 of 20; gate-level reset run passes from seeds 1 to 45 at both levels
aou_eco1_1,aou (ECO 1),routed (ECO stage on the database of aou_route_32; sign-off of logic timing layout and decks passed),40.6,0.0,2.7,0,0,,156 cells added 100 removed none moved or resized; 390 nets rerouted; frozen passed with the 100 removed gates listed; equiv and rtl passed on the patch without its testbench part
aou_slice_route_22,aou_slice,routed (whole sign-off from a clean checkout: SIGNOFF PASS),30.3,0.0,1.1,0,0,,commit b6c75ea; release 1.3; DEF netlist and SPEF equal to aou_slice_route_21; record 23 of 23
aou_route_33,aou,routed (whole sign-off from a clean checkout: SIGNOFF PASS),40.8,0.0,2.8,0,0,,commit b6c75ea; release 1.3 frozen top; DEF netlist and SPEF equal to aou_route_32; GDS geometry equal to aou_route_31
aou_eco1_2,aou (ECO 1),routed (ECO stage on aou_route_33; whole sign-off with the release bars from a clean checkout: SIGNOFF PASS),40.6,0.0,2.7,0,0,,commit b6c75ea; release 1.3; DEF netlist and SPEF equal to aou_eco1_1; frozen judged; 156 added 100 removed 0 moved 0 resized 390 nets rerouted; coverage 99.72/99.65; mutants 28 of 30 and 18 of 20; record 24 of 24; 221.4 mW
aou_slice_route_23,aou_slice,routed (first build with spare islands and decaps; whole sign-off: every check passed but record),52.3,0.0,1.5,0,0,4492,release 2.0 development build; 32 islands 384 spares; 10060 decaps 27.2 pF; fill seed for the routed repair's hold round; 27495 standard cells; record failed on the moved setup slack and a new bench figure and was renewed
aou_route_34,aou,routed (first build with spare islands and decaps; whole sign-off: every check passed but levels),46.4,0.0,1.5,0,0,8159,release 2.0 development build on aou_slice_route_23; 44 islands 528 spares; 22693 decaps 60.6 pF; unit 154936 standard cells 1357 hold buffers; 222.1 mW; levels failed on the slice run's record; figures recorded
aou_slice_route_24,aou_slice,routed (whole sign-off with the release bars from a clean checkout: SIGNOFF PASS),52.3,0.0,1.5,0,0,4492,commit c73794c; release 2.0; DEF netlist and spare list equal to aou_slice_route_23; 32 islands 384 spares 10060 decaps; coverage 100/100; mutants 30 of 30 and 19 of 20; record 24 of 24; 45.96 mW
aou_route_35,aou,routed (whole sign-off with the release bars from a clean checkout: SIGNOFF PASS),46.4,0.0,1.5,0,0,8159,commit c73794c; release 2.0; DEF netlist and spare list equal to aou_route_34; 44 islands 528 spares 22693 decaps; unit 154936 standard cells 1357 hold buffers; coverage 99.72/99.65; mutants 28 of 30 and 18 of 20; record 25 of 25; 222.1 mW; reset starts 45 of 45 at both levels
aou_slice_route_25,aou_slice,routed (repaired RTL; development build; record renewed by a partial run and then a whole sign-off: SIGNOFF PASS),39.5,0.0,1.8,0,0,4497,release 2.1 development build; an entry in error takes no new holder; 24418 synthesized cells; 32 islands 384 spares; 45.85 mW
aou_route_36,aou,routed (repaired RTL; development build; record renewed by partial runs; structure and crossings with the narrowed entries passed),33.0,0.0,5.3,0,0,8507,release 2.1 development build on aou_slice_route_25; read-out with two places a port; 33983 synthesized cells; 222.48 mW with the slice copies counted
aou_slice_route_26,aou_slice,routed (whole sign-off with the release bars from a clean checkout: SIGNOFF PASS),39.5,0.0,1.8,0,0,4497,commit 0888285 moved to e02c2df before the top's sign-off; release 2.1; coverage 100/100; mutants 30 of 30 and 19 of 20; record 26 of 26; 45.85 mW
aou_route_37,aou,routed (whole sign-off with the release bars from a clean checkout: SIGNOFF PASS),33.0,0.0,5.3,0,0,8507,commit e02c2df; release 2.1; coverage 99.72/99.65; mutants 27 of 30 and 19 of 20 (survivors 4 25 29 96); record 27 of 27; 222.5 mW
