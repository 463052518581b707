source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $out/clock.odb
set ::clock_tree_built 1
read_scenes
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

global_route -verbose -congestion_report_file $out/groute_congestion.rpt

# repair on the global routes, which the incremental route then follows
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_hold $hold_margin
buffer_bare_inputs
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_clock_skew
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $out/groute_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $out/groute_hold.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

save_stage groute
