source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $out/groute.odb
set ::clock_tree_built 1
read_scenes
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

save_stage route
