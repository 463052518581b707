source [file join [file dirname [info script]] .. common setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design aou
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the slice's measured size: two slices and the spine across, two slices and the channel high,
# rounded up to whole sites and rows
set slice_master [[ord::get_db] findMaster aou_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set die_width [expr {ceil((2 * $slice_width + $spine_width) / 0.054 - 1e-6) * 0.054}]
set die_height [expr {ceil((2 * $slice_height + $channel) / 0.27 - 1e-6) * 0.27}]
set notch_left [expr {round(($die_width - $notch_width) / 2 / 0.432) * 0.432}]
set notch_right [expr {$notch_left + $notch_width}]
puts [format "floorplan: slice %.3f x %.3f um, die %.3f x %.3f um, notch %.3f to %.3f um" \
  $slice_width $slice_height $die_width $die_height $notch_left $notch_right]

set die [list 0 0 $notch_left 0 $notch_left $notch_height $notch_right $notch_height $notch_right 0 \
  $die_width 0 $die_width $die_height 0 $die_height]

# the spine's rows and straps stop short of its pin edges, so that no rail via or strap end stands among the pins;
# the slices keep the die's corners
set west $slice_width
set east [expr {$slice_width + $spine_width}]
set top [expr {$die_height - $pin_edge_margin}]
set core [list 0 0 $west 0 $west $pin_edge_margin \
  [expr {$notch_left - $pin_edge_margin}] $pin_edge_margin [expr {$notch_left - $pin_edge_margin}] [expr {$notch_height + $pin_edge_margin}] \
  [expr {$notch_right + $pin_edge_margin}] [expr {$notch_height + $pin_edge_margin}] [expr {$notch_right + $pin_edge_margin}] $pin_edge_margin \
  $east $pin_edge_margin $east 0 $die_width 0 $die_width $die_height $east $die_height $east $top $west $top $west $die_height 0 $die_height]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source [file join [file dirname [info script]] .. common tracks.tcl]

# slices in mirrored pairs, pins toward the spine
foreach {name side level orient} $slice_places {
  set x [expr {$side eq "west" ? 0 : $slice_width + $spine_width}]
  set y [expr {$level eq "south" ? 0 : $slice_height + $channel}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# host-forward queue over the notch, next to the d2h pins; header and operand back to back
proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no host-forward macro matches $pattern"
}
set header [find_macro *header*]
set operand [find_macro *operand*]
set compare [find_macro *compare*]
set sram_width [expr {[[$header getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$header getMaster] getHeight] / double($dbu)}]
set centre [expr {($notch_left + $notch_right) / 2}]
set y [expr {floor(($notch_height + $core_margin + $d2h_register_room) / 0.048) * 0.048}]
place_macro -macro_name [$header getName] -location [list [expr {$centre - $sram_width}] $y] -orientation R0 -exact
place_macro -macro_name [$operand getName] -location [list $centre $y] -orientation MY -exact

# the compare macro starts on the 0.048 um grid above the header, so that its pins lie on M4 tracks, and
# at least 0.072 um above it, because both macros block M4 up to their edges
set y [expr {ceil(($y + $sram_height + 0.072) / 0.048 - 1e-6) * 0.048}]
place_macro -macro_name [$compare getName] -location [list [expr {$centre - $sram_width}] $y] -orientation R0 -exact

# room for hold buffers along each pin edge
foreach inst [list $header $operand $compare] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $right $bottom [expr {$right + $macro_halo + $hold_band}] $top] -soft
  } else {
    create_blockage -region [list [expr {$left - $macro_halo - $hold_band}] $bottom $left $top] -soft
  }
}

# taps; the rows of the channel between north and south slices are too low to keep
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14 -row_min_height [expr {$channel - $macro_halo}]

# pins of the outer edges, each group a share of its edge in proportion to its size
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}
proc share_edge {edge from to groups} {
  set counts {}
  set total 0
  foreach {group patterns} $groups {
    set names [port_names $patterns]
    lappend counts $names
    incr total [llength $names]
  }
  set x $from
  foreach names $counts {
    set next [expr {$x + ($to - $from) * [llength $names] / double($total)}]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $x $next]
    set x $next
  }
}
share_edge top [expr {$slice_width + 0.5}] [expr {$slice_width + $spine_width - 0.5}] $north_groups
share_edge bottom [expr {$slice_width + 0.5}] [expr {$notch_left - 0.5}] $west_leg_groups
share_edge bottom [expr {$notch_right + 0.5}] [expr {$slice_width + $spine_width - 0.5}] $east_leg_groups

# pins of the notch's sides, in bus order on every second track of their layers
proc bus_bits {name from to} {
  set bits {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
proc edge_slots {layers step from to} {
  set slots {}
  foreach {layer offset pitch} $layers {
    set pitch [expr {$pitch * $step}]
    for {set position [expr {$offset + ceil(($from - $offset) / $pitch) * $pitch}]} {$position <= $to} \
      {set position [expr {$position + $pitch}]} {
      lappend slots [list $position $layer]
    }
  }
  lsort -real -index 0 $slots
}
# the router reads the notch as an obstruction of wide metal, so a pin that met its edge would leave a short
# and an end-of-line marker there; each pin stands back from the edge by more than the 0.072 um that M4 to M7
# ask between wide metal and a wire
proc place_notch_pins {names side fixed slots} {
  if {[llength $names] > [llength $slots]} {
    error "notch: [llength $names] pins for [llength $slots] places"
  }
  set length 0.084
  set offset [expr {$length / 2 + $::notch_pin_setback}]
  set step [expr {double([llength $slots]) / [llength $names]}]
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {int($index * $step)}]] position layer
    set width [dict get {M4 0.024 M5 0.024 M6 0.032 M7 0.032} $layer]
    switch $side {
      west {set location [list [expr {$fixed - $offset}] $position]; set size [list $length $width]}
      east {set location [list [expr {$fixed + $offset}] $position]; set size [list $length $width]}
      north {set location [list $position [expr {$fixed + $offset}]]; set size [list $width $length]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}
set horizontal_slots [edge_slots {M4 0.012 0.048 M6 0.020 0.064} $pin_track_step 1.0 [expr {$notch_height - 1.0}]]
set vertical_slots [edge_slots {M5 0.012 0.048 M7 0.016 0.064} $pin_track_step [expr {$notch_left + 1.0}] [expr {$notch_right - 1.0}]]
place_notch_pins [concat {d2h_req_valid d2h_req_credit} [bus_bits d2h_req_data 0 63]] west $notch_left $horizontal_slots
place_notch_pins [bus_bits d2h_req_data 64 127] north $notch_height $vertical_slots
place_notch_pins [concat {h2d_rsp_valid} [bus_bits h2d_rsp_data 0 95]] east $notch_right $horizontal_slots

place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers \
  -min_distance $pin_track_step -min_distance_in_tracks -corner_avoidance 1

save_stage floorplan
