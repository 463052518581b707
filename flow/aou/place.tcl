source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]

read_db $out/pdn.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

source [file join [file dirname [info script]] .. common spare_cells.tcl]

# the placer's own repair passes buffer for slack while the cells are still spreading, and many of those
# buffers are taken out again after the tree, so the passes only time the nets and repair_design below
# meets the limits
global_placement -timing_driven -routability_driven -density $placement_density -keep_resize_below_overflow 0

source [file join [file dirname [info script]] .. common scan_stitch.tcl]

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# timing at placement, slow corner, ideal clocks, slices by their views
estimate_parasitics -placement
check_constraints $out/place_check_setup.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $out/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $out/place_hold.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

check_macros
check_supplies

save_stage place
write_verilog $out/place.v
