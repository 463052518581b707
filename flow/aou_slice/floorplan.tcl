source [file join [file dirname [info script]] .. common setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design aou_slice
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area, with the scan flops that the next stage puts in
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive vt] && ![string match *sync* [$inst getName]]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# outline as frozen with the rtl, which the top's pin tracks and die rest on; the netlist must still fill
# it to the starting utilization
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  error [format "floorplan: starting utilization %.2f%% is off the target of %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}]]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join [file dirname [info script]] .. common tracks.tcl]

# macros found by master and role
proc find_macro {master pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no $master instance matches $pattern"
}
# a macro's first pin sits 0.108 um above its origin, so a y on the 0.048 um grid puts every pin on an M4 track
proc on_track {value} {
  expr {floor($value / 0.048 + 1e-6) * 0.048}
}
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set compare_queue [find_macro fakeregfile_128x64 *compare*]
set header_queue [find_macro fakeregfile_128x64 *header*]
set operand_queue [find_macro fakeregfile_128x64 *operand*]
set target_store [find_macro fakeregfile_64x64 *]
set bias_table [find_macro fakeram_256x64 *]

set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

# queue column on the west edge, pins east toward issue
set y $core_bottom
foreach inst [list $compare_queue $header_queue $operand_queue] {
  lassign [macro_size $inst] width height
  place_macro -macro_name [$inst getName] -location [list $core_left [on_track $y]] -orientation MY -exact
  set y [expr {$y + $height}]
}
set column_right [expr {$core_left + $width}]

# north row: target store faces the queues across the issue channel, bias table faces ingress
lassign [macro_size $target_store] width height
set x [expr {$column_right + $issue_channel}]
place_macro -macro_name [$target_store getName] -location [list $x [on_track [expr {$core_top - $height}]]] -orientation R0 -exact
set x [expr {$x + $width}]
lassign [macro_size $bias_table] width height
place_macro -macro_name [$bias_table getName] -location [list $x [on_track [expr {$core_top - $height}]]] -orientation MY -exact

foreach inst [list $compare_queue $header_queue $operand_queue $target_store $bias_table] {
  $inst setPlacementStatus FIRM
}

# room for hold buffers along each pin edge
foreach inst [list $compare_queue $header_queue $operand_queue $target_store $bias_table] {
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set band [list $right $bottom [expr {$right + $macro_halo + $hold_band}] $top]
  } else {
    set band [list [expr {$left - $macro_halo - $hold_band}] $bottom $left $top]
  }
  create_blockage -region $band -soft
}

# taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# pins on the spine edge, every second track
foreach {group from to patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names -region $pin_edge:$from-$to
}
place_pins -hor_layers $pin_layers -ver_layers M5 -min_distance $pin_track_step -min_distance_in_tracks \
  -corner_avoidance 1

save_stage floorplan
