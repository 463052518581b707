source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] .. flow common checks.tcl]
source [file join [file dirname [info script]] .. flow common eco.tcl]
source [file join [file dirname [info script]] eco.tcl]

read_db $out/eco_route.odb
set ::clock_tree_built 1
read_scenes
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_repair_start.spef
read_spef $out/eco_repair_start.spef

set block [ord::get_db_block]
set before [cell_census]
set worst_setup [report_scene_slacks]

# no start cell may grow or move, so slew and capacitance are not repaired by sizing here: a limit that the
# edit broke stops the stage
if {[limit_violations] > 0} {
  error "eco: the edit broke a slew, capacitance or fanout limit"
}

# repair by inserted buffers and swaps of threshold voltage alone, which keep every cell's width
global_route -start_incremental
if {$worst_setup < 0} {
  repair_timing -setup -sequence buffer,vt_swap
}
repair_hold $eco_hold_margin

set after [cell_census]
set new_cells {}
set touched {}
dict for {name master} $after {
  set inst [$block findInst $name]
  if {![dict exists $before $name]} {
    lappend new_cells $inst
    foreach iterm [concat [signal_iterms $inst in] [signal_iterms $inst out]] {
      dict set touched [[$iterm getNet] getName] 1
    }
  } elseif {[dict get $before $name] ne $master} {
    set start_width [[[ord::get_db] findMaster [dict get $before $name]] getWidth]
    if {[[$inst getMaster] getWidth] != $start_width} {
      error "eco: repair changed the width of $name"
    }
  }
}
report_changes $before $after

if {[llength $new_cells] > 0} {
  legalize_new_cells $new_cells
  unroute_nets [dict keys $touched]
  global_route -end_incremental
  detailed_route -output_drc $out/eco_repair_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  check_router_markers $out/eco_repair_markers.rpt
} else {
  global_route -end_incremental
}
save_stage eco_repair
