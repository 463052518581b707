set bump_pitch [expr {[info exists ::env(BUMP_PITCH)] ? $::env(BUMP_PITCH) : 43.2}]
set pad_length 16.0
set point_step 2.0

set top_layout [expr {[info exists ::env(TOP_LAYOUT)] ? $::env(TOP_LAYOUT) : "build/aou/final.odb"}]
set slice_layout [expr {[info exists ::env(SLICE_LAYOUT)] ? $::env(SLICE_LAYOUT) : "build/aou_slice/final.odb"}]
set block_lef [expr {[info exists ::env(BLOCK_LEF)] ? $::env(BLOCK_LEF) : "build/aou_slice/aou_slice.lef"}]
set out_dir [expr {[info exists ::env(SOURCES_DIR)] ? $::env(SOURCES_DIR) : "signoff"}]
set feed_copy u_slice_nw
set nets {VDD VSS}

proc load_layout {path} {
  if {![file isfile $path]} {
    error "$path: no such file"
  }
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
      read_lef $platform/lef/$master.lef
    }
    if {[file isfile $::block_lef]} {
      read_lef $::block_lef
    }
    read_def $path
  }
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]
  return $block
}

proc um {value} {
  expr {$value / double($::dbu)}
}

# wires of a supply net on one layer, as boxes in dbu
proc net_boxes {block net_name layer} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "[$block getName] has no net $net_name"
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

proc on_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

proc inside_die {points x y} {
  # crossings of a ray to the right with the outline's vertical edges
  set count [llength $points]
  set inside 0
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    if {$x0 == $x1 && $x0 > $x && (($y0 <= $y && $y < $y1) || ($y1 <= $y && $y < $y0))} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

proc write_sources {path comments sources} {
  set file [open $path w]
  foreach line $comments {
    puts $file "# $line"
  }
  puts $file "\n\[power\]"
  foreach net $::nets {
    puts $file "sources.$net = \["
    foreach point [dict get $sources $net] {
      lassign $point layer x y
      puts $file [format "  \[\"%s\", %.3f, %.3f\]," $layer $x $y]
    }
    puts $file "\]"
  }
  close $file
  puts "wrote $path"
}

set top [load_layout $top_layout]
set top_name [$top getName]

# slice feed: the top's M6 to M7 vias over each copy, taken into the slice's own frame. The upright copy's
# set feeds the slice's sign-off; a copy whose set differs gets a table of its own.
set copy_names {u_slice_nw u_slice_sw u_slice_ne u_slice_se}
if {[lindex $copy_names 0] ne $feed_copy} {
  error "the first copy must be $feed_copy"
}
set copy_points [dict create]
foreach name $copy_names {
  set copy [$top findInst $name]
  if {$copy eq "NULL"} {
    error "$top_name has no instance $name"
  }
  set slice_master [[$copy getMaster] getName]
  set copy_box [$copy getBBox]
  set left [$copy_box xMin]
  set bottom [$copy_box yMin]
  set right [$copy_box xMax]
  set upper [$copy_box yMax]
  set orient [$copy getOrient]
  if {$name eq $feed_copy && $orient ne "R0"} {
    error "$feed_copy stands $orient, not upright"
  }
  foreach net_name $nets {
    set points {}
    foreach swire [[$top findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} {
          continue
        }
        lassign [$box getViaXY] x y
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $upper} {
          continue
        }
        switch $orient {
          R0 {lappend points [list [expr {$x - $left}] [expr {$y - $bottom}]]}
          MX {lappend points [list [expr {$x - $left}] [expr {$upper - $y}]]}
          MY {lappend points [list [expr {$right - $x}] [expr {$y - $bottom}]]}
          R180 {lappend points [list [expr {$right - $x}] [expr {$upper - $y}]]}
          default {error "$name stands $orient, which the slice's frame does not take"}
        }
      }
    }
    if {[llength $points] == 0} {
      error "no M6 to M7 via of $net_name over $name"
    }
    dict set copy_points $name $net_name [lsort -integer -index 1 [lsort -integer -index 0 [lsort -unique $points]]]
  }
}

# copies that share a set of feed points
set feed_sets [dict create]
foreach name $copy_names {
  set owner ""
  dict for {first copies} $feed_sets {
    if {[dict get $copy_points $first] eq [dict get $copy_points $name]} {
      set owner $first
    }
  }
  if {$owner eq ""} {
    dict set feed_sets $name [list $name]
  } else {
    dict lappend feed_sets $owner $name
  }
}

# top feed: bumps on the M9 straps, VDD in an array of the pitch and VSS offset by half of it in x and y,
# the whole pattern centred on the die
set die [$top getDieArea]
set outline [[$top getDieAreaPolygon] getPoints]
set pitch [expr {round($bump_pitch * $dbu)}]
set half_pad [expr {round($pad_length * $dbu / 2)}]
set step [expr {round($point_step * $dbu)}]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]
set top_points [dict create]
set bumps [dict create]
set skipped [dict create]
foreach net_name $nets offset [list [expr {-$pitch / 4}] [expr {$pitch / 4}]] {
  set straps [net_boxes $top $net_name M9]
  if {[llength $straps] == 0} {
    error "$top_name has no M9 strap on $net_name"
  }
  set columns {}
  set first_x [expr {$center_x + $offset - ($center_x + $offset - [$die xMin]) / $pitch * $pitch}]
  for {set x $first_x} {$x <= [$die xMax]} {incr x $pitch} {
    set nearest {}
    foreach strap $straps {
      set strap_x [expr {([lindex $strap 0] + [lindex $strap 2]) / 2}]
      if {$nearest eq "" || abs($strap_x - $x) < abs($nearest - $x)} {
        set nearest $strap_x
      }
    }
    lappend columns $nearest
  }
  set first_y [expr {$center_y + $offset - ($center_y + $offset - [$die yMin]) / $pitch * $pitch}]
  set points {}
  dict set bumps $net_name 0
  dict set skipped $net_name 0
  foreach x [lsort -unique -integer $columns] {
    for {set y $first_y} {$y <= [$die yMax]} {incr y $pitch} {
      set pad {}
      set whole 1
      for {set along [expr {$y - $half_pad}]} {$along <= $y + $half_pad} {incr along $step} {
        lappend pad [list $x $along]
        if {![inside_die $outline $x $along] || ![on_boxes $x $along $straps]} {
          set whole 0
        }
      }
      if {$whole} {
        dict incr bumps $net_name
        lappend points {*}$pad
      } else {
        dict incr skipped $net_name
      }
    }
  }
  if {[llength $points] == 0} {
    error "no bump of $net_name lies on its M9 straps"
  }
  dict set top_points $net_name $points
}
ord::clear

# every slice feed point must lie on the slice's own M6 supply pins
set slice [load_layout $slice_layout]
if {[$slice getName] ne $slice_master} {
  error "$slice_layout holds [$slice getName], not $slice_master"
}
set feed_sources [dict create]
dict for {first copies} $feed_sets {
  foreach net_name $nets {
    set pins [net_boxes $slice $net_name M6]
    set sources {}
    foreach point [dict get $copy_points $first $net_name] {
      if {![on_boxes {*}$point $pins]} {
        error "feed point [um [lindex $point 0]] [um [lindex $point 1]] of $net_name over $first is off the slice's M6 wires"
      }
      lappend sources [list M6 [um [lindex $point 0]] [um [lindex $point 1]]]
    }
    dict set feed_sources $first $net_name $sources
    puts "$slice_master $net_name: [llength $sources] feed points at the M6 to M7 vias over [join $copies {, }]"
  }
}
ord::clear

set top_sources [dict create]
foreach net_name $nets {
  set sources {}
  foreach point [dict get $top_points $net_name] {
    lappend sources [list M9 [um [lindex $point 0]] [um [lindex $point 1]]]
  }
  dict set top_sources $net_name $sources
  puts "$top_name $net_name: [dict get $bumps $net_name] bumps, [llength $sources] feed points, [dict get $skipped $net_name] bumps left out, whose pads leave the die or the straps"
}

# tables that the sign-off configurations include
file mkdir $out_dir
dict for {first copies} $feed_sets {
  set path $out_dir/${slice_master}.sources.toml
  if {$first ne $feed_copy} {
    set path $out_dir/${slice_master}.sources.$first.toml
  }
  write_sources $path [list \
    "generated by scripts/power_sources.tcl from $top_layout and $slice_layout" \
    "the top's M6 to M7 vias over [join $copies {, }], in the slice's own coordinates"] [dict get $feed_sources $first]
}
write_sources $out_dir/${top_name}.sources.toml [list \
  "generated by scripts/power_sources.tcl from $top_layout" \
  [format "bumps every %.1f um per rail in x and y, VSS offset by half a pitch, pads %.0f um along the M9 straps with a point every %.0f um" \
    $bump_pitch $pad_length $point_step]] $top_sources
