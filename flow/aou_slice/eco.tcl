source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]

read_db $out/route.odb
set ::clock_tree_built 1
read_scenes
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set before [cell_census]

# hold, setup, slew and capacitance on extracted parasitics in every mode at both corners, with incremental
# routing; slew and capacitance are repaired only where the timer finds a limit broken
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_start.spef
read_spef $out/eco_start.spef
repair_routed $eco_hold_margin [expr {[limit_violations] > 0}] $platform/rcx_patterns.rules
report_changes $before [cell_census]
check_router_markers $out/eco_drc.rpt

finish_level
