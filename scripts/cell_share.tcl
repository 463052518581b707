set top_layout [expr {[info exists ::env(TOP_LAYOUT)] ? $::env(TOP_LAYOUT) : "build/aou/final.odb"}]
set slice_layout [expr {[info exists ::env(SLICE_LAYOUT)] ? $::env(SLICE_LAYOUT) : "build/aou_slice/final.odb"}]
set start_layout [expr {[info exists ::env(SLICE_START)] ? $::env(SLICE_START) : "build/aou_slice/floorplan.odb"}]
set block_lef [expr {[info exists ::env(BLOCK_LEF)] ? $::env(BLOCK_LEF) : "build/aou_slice/aou_slice.lef"}]
set slice_spares [expr {[info exists ::env(SLICE_SPARES)] ? $::env(SLICE_SPARES) : "build/aou_slice/spare_cells.txt"}]
set top_spares [expr {[info exists ::env(TOP_SPARES)] ? $::env(TOP_SPARES) : "build/aou/spare_cells.txt"}]

set slvt_limit 32.0
set start_target 54.0
set start_tolerance 0.5
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# a database is read as it is, a DEF over the platform's and the slice's abstracts
proc load_layout {path} {
  if {![file isfile $path]} {
    fail "$path: no such file"
    return 0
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
  return 1
}

# spare cells and their tie cells by instance, from the list that the island placement wrote
proc read_spares {path} {
  set spares {}
  if {![file isfile $path]} {
    fail "$path: no such file"
    return $spares
  }
  set channel [open $path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^(\S+) (\S+) -?[0-9]+\.[0-9]+ -?[0-9]+\.[0-9]+ [0-9]+ (spare|tie) \S+$} $line -> name master role]} {
      fail "$path line $number: unparsed: $line"
      continue
    }
    dict set spares $name [list $master $role]
  }
  close $channel
  if {[dict size $spares] == 0} {
    fail "$path: lists no spare cell"
  }
  return $spares
}

# die outline, and the core as the plan draws it: the die less the level's core margin. A DEF only
# bounds the core by its rows, which stop short of the macro column in the slice.
proc outline {block} {
  set settings flow/[$block getName]/settings.tcl
  if {![file isfile $settings]} {
    fail "$settings: no such file, so [$block getName] has no core margin"
    set core_margin 0.0
  } else {
    source $settings
  }
  set margin [expr {round($core_margin * $::dbu)}]
  set die [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]
  set die_area 0.0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    set die_area [expr {$die_area + (double($x0) * $y1 - double($x1) * $y0) / 2}]
  }
  set die_area [expr {abs($die_area) / ($::dbu * $::dbu)}]
  set core_width [expr {([$die dx] - 2 * $margin) / double($::dbu)}]
  set core_height [expr {([$die dy] - 2 * $margin) / double($::dbu)}]
  if {$margin == 0} {
    set core_area $die_area
  } elseif {$count == 4 || $count == 5} {
    set core_area [expr {$core_width * $core_height}]
  } else {
    fail "[$block getName]: a core margin inside a die outline of $count corners"
    set core_area 0.0
  }
  dict create die_width [expr {[$die dx] / double($::dbu)}] die_height [expr {[$die dy] / double($::dbu)}] \
    die_area $die_area core_area $core_area core_width $core_width core_height $core_height
}

# cells by kind and threshold voltage. Spares and their ties count in the utilization, as placed cells, but
# not in the threshold-voltage shares, so that the spares of the main threshold voltage cannot dilute them.
# Decaps, fillers and taps count in neither.
proc count_cells {block spares} {
  set counts [dict create standard 0 spare 0 tie 0 fill 0 decap 0 tap 0 macro 0 SL 0 L 0 R 0 \
    cell_area 0.0 spare_area 0.0 macro_area 0.0 masters {}]
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    set size [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
    if {[dict exists $spares [$inst getName]]} {
      lassign [dict get $spares [$inst getName]] listed role
      if {$listed ne $name} {
        fail "[$block getName]: spare [$inst getName] is a $name, the list gives $listed"
      }
      dict set found [$inst getName] 1
      dict incr counts $role
      dict set counts cell_area [expr {[dict get $counts cell_area] + $size}]
      dict set counts spare_area [expr {[dict get $counts spare_area] + $size}]
    } elseif {[$master isBlock]} {
      dict incr counts macro
      dict set counts macro_area [expr {[dict get $counts macro_area] + $size}]
      dict lappend counts masters $name
    } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      dict incr counts tap
    } elseif {$type eq "CORE_SPACER" && [string match DECAP* $name]} {
      dict incr counts decap
    } elseif {$type eq "CORE_SPACER"} {
      dict incr counts fill
    } elseif {[string match CORE* $type] && [regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
      dict incr counts standard
      dict incr counts $vt
      dict set counts cell_area [expr {[dict get $counts cell_area] + $size}]
    } else {
      fail "[$block getName]: [$inst getName] is a $name of class $type, which is not counted"
    }
  }
  set missing {}
  foreach name [dict keys $spares] {
    if {![dict exists $found $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    fail "[$block getName]: [llength $missing] listed spare cells are not placed, for example [lindex $missing 0]"
  }
  return $counts
}

proc share {part whole} {
  expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

proc report_level {level counts shape} {
  set standard [dict get $counts standard]
  puts [format "%-10s die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um (%.1f um2)" $level \
    [dict get $shape die_width] [dict get $shape die_height] [dict get $shape die_area] \
    [dict get $shape core_width] [dict get $shape core_height] [dict get $shape core_area]]
  puts [format "%-10s %d standard cells: SLVT %.2f%%, LVT %.2f%%, RVT %.2f%%" $level $standard \
    [share [dict get $counts SL] $standard] [share [dict get $counts L] $standard] [share [dict get $counts R] $standard]]
  puts [format "%-10s spares apart from the shares: %d spare cells and %d tie cells" $level \
    [dict get $counts spare] [dict get $counts tie]]
  puts [format "%-10s not counted: %d fill, %d decap, %d tap" $level \
    [dict get $counts fill] [dict get $counts decap] [dict get $counts tap]]
  set used [expr {[dict get $counts cell_area] + [dict get $counts macro_area]}]
  if {[dict get $shape core_area] > 0} {
    puts [format "%-10s utilization %.2f%% (cells %.1f um2 with %.1f um2 of spares, %d macros %.1f um2)" $level \
      [share $used [dict get $shape core_area]] [dict get $counts cell_area] [dict get $counts spare_area] \
      [dict get $counts macro] [dict get $counts macro_area]]
  }
  if {$standard == 0} {
    fail "$level: no standard cell counted"
  }
  if {[dict get $shape core_area] <= 0} {
    fail "$level: no core area"
  }
}

# slice, then the top with its copies of the slice
set levels {}
set spare_lists [dict create slice [read_spares $slice_spares] top [read_spares $top_spares]]
foreach {role path} [list slice $slice_layout top $top_layout] {
  if {![load_layout $path]} {
    continue
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [$block getName]
  dict set levels $role [dict create name $name counts [count_cells $block [dict get $spare_lists $role]] shape [outline $block]]
  report_level $name [dict get $levels $role counts] [dict get $levels $role shape]
  ord::clear
}

# whole unit
if {[dict exists $levels slice] && [dict exists $levels top]} {
  set slice [dict get $levels slice counts]
  set top [dict get $levels top counts]
  set copies [llength [lsearch -all -exact [dict get $top masters] [dict get $levels slice name]]]
  if {$copies == 0} {
    fail "[dict get $levels top name] holds no copy of [dict get $levels slice name]"
  }
  set slice_area [expr {$copies * [dict get $levels slice shape die_area]}]
  set spine_area [expr {[dict get $levels top shape core_area] - $slice_area}]
  set spine_used [expr {[dict get $top cell_area] + [dict get $top macro_area] - $slice_area}]
  if {$spine_area > 0} {
    puts [format "%-10s utilization outside the slices %.2f%% (%.1f um2 of %.1f um2)" \
      [dict get $levels top name] [share $spine_used $spine_area] $spine_used $spine_area]
  }
  set unit [dict create]
  foreach key {standard SL L R spare tie fill decap tap} {
    dict set unit $key [expr {[dict get $top $key] + $copies * [dict get $slice $key]}]
  }
  set standard [dict get $unit standard]
  set slvt [share [dict get $unit SL] $standard]
  puts [format "unit       %d standard cells (top and %d slices): SLVT %.2f%%, LVT %.2f%%, RVT %.2f%%" \
    $standard $copies $slvt [share [dict get $unit L] $standard] [share [dict get $unit R] $standard]]
  puts [format "unit       spares apart from the shares: %d spare cells and %d tie cells" \
    [dict get $unit spare] [dict get $unit tie]]
  puts [format "unit       not counted: %d fill, %d decap, %d tap" \
    [dict get $unit fill] [dict get $unit decap] [dict get $unit tap]]
  if {$standard == 0} {
    fail "unit: no standard cell counted"
  } elseif {$slvt > $slvt_limit} {
    fail [format "unit: SLVT share %.2f%% is over %.0f%%" $slvt $slvt_limit]
  }
}

# starting utilization of the slice, from the synthesized netlist before any buffering. The flops that the
# scan stage swaps count at the area of their scan twin, as the outline was sized with them, and the listed
# spares, which the placement stage adds, at the area of their masters.
if {[load_layout $start_layout]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set counts [count_cells $block {}]
  set shape [outline $block]
  set scan_area [dict get $counts cell_area]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(SL|L|R)$} [$master getName] -> drive vt] || [string match *sync* [$inst getName]]} {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      fail "[$master getName] has no scan twin"
      continue
    }
    set scan_area [expr {$scan_area + (double([$twin getWidth]) * [$twin getHeight] - double([$master getWidth]) * [$master getHeight]) / ($dbu * $dbu)}]
  }
  set spare_area 0.0
  dict for {name entry} [dict get $spare_lists slice] {
    set master [$db findMaster [lindex $entry 0]]
    if {$master eq "NULL"} {
      fail "spare $name: no master [lindex $entry 0]"
      continue
    }
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  set core_area [dict get $shape core_area]
  set macro_area [dict get $counts macro_area]
  if {[dict get $counts standard] == 0 || $core_area <= 0} {
    fail "$start_layout: no standard cell or no core"
  } else {
    set netlist_share [share [expr {[dict get $counts cell_area] + $macro_area}] $core_area]
    set start [share [expr {$scan_area + $spare_area + $macro_area}] $core_area]
    puts [format "start      %s: %d cells, %.1f um2 as synthesized (%.2f%%), %.1f um2 with scan flops, spares %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
      [$block getName] [dict get $counts standard] [dict get $counts cell_area] $netlist_share $scan_area $spare_area \
      $macro_area [dict get $shape core_width] [dict get $shape core_height]]
    puts [format "start      utilization %.2f%% with the spares, %.2f%% without" $start \
      [share [expr {$scan_area + $macro_area}] $core_area]]
    if {abs($start - $start_target) > $start_tolerance} {
      fail [format "start: utilization %.2f%% is more than %.1f point from %.0f%%" $start $start_tolerance $start_target]
    }
  }
  ord::clear
}

if {[llength $failures] > 0} {
  puts "cell share: [llength $failures] failed"
  exit 1
}
puts "cell share: passed"
