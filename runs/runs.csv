run,level,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
aou_slice_place_1,aou_slice,placement,25.5,0.0,-6.2,0.099,,5479,outline 101.088 x 106.920 from the first synthesis; floorplan check passed
aou_slice_place_2,aou_slice,placement,32.0,0.0,-7.1,0.099,,5479,second netlist of 20820 cells; outline unchanged; floorplan check passed
aou_place_1,aou,placement (stopped at check_setup),44.8,0.0,-7.5,0.099,,51752,density 0.45; 2 unconstrained endpoints; top clk chains of 560 flops
aou_place_2,aou,placement (stopped at check_setup),17.1,0.0,-6.7,0.099,,51788,density 0.5; same two faults
aou_slice_place_3,aou_slice,placement,44.3,0.0,-6.3,0.099,,6188,HAZ_ENTRIES 32 and the egress queues; 24043 cells; die 113.184 x 106.920; 20 chains of at most 343 flops; floorplan check passed
aou_place_3,aou,placement,61.8,0.0,-14.7,0.099,,57017,reset constraints mended; response path one cycle shorter; die 312.768 x 218.160; 45 chains of at most 325 flops; floorplan check passed
