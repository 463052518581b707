source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] .. flow common checks.tcl]
source [file join [file dirname [info script]] .. flow common eco.tcl]

read_db $out/eco_groute.odb
set ::clock_tree_built 1
read_scenes
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# the router keeps the wires that it finds and routes the nets that the edit left without
detailed_route -output_drc $out/eco_route_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
check_router_markers $out/eco_route_markers.rpt
save_stage eco_route
