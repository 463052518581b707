set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] .. flow $level settings.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}
proc um {value} {
  expr {$value / double($::dbu)}
}

# targets of the floorplan, per level
set targets [dict create \
  aou_slice {utilization {0.50 0.62} top_layer M6 supply_layer M6 pin_layers {M4 M6} \
    orient {*compare* MY *header* MY *operand* MY *target_store* R0 *bias* MY}} \
  aou {utilization {0.0 1.0} top_layer M7 supply_layer M9 pin_layers {M4 M5 M6 M7} \
    orient {u_slice_nw R0 u_slice_sw MX u_slice_ne MY u_slice_se R180 *header* R0 *operand* MY *compare* R0}}]
set target [dict get $targets $level]

# settings of the flow
if {$max_routing_layer ne [dict get $target top_layer]} {
  fail "settings: signals route up to $max_routing_layer, the target is [dict get $target top_layer]"
} else {
  pass "settings: signals route up to $max_routing_layer"
}
set supply_layer [expr {$level eq "aou" ? [lindex $mesh_layers end] : $supply_pin_layer}]
if {$supply_layer ne [dict get $target supply_layer]} {
  fail "settings: supply pins on $supply_layer, the target is [dict get $target supply_layer]"
}
if {$level eq "aou_slice" && abs($target_utilization - 0.54) > 1e-6} {
  fail "settings: starting utilization $target_utilization, the target is 0.54"
}
if {$scan_chain_limit > 400} {
  fail "settings: scan chain limit $scan_chain_limit is over 400"
}

# spare cells and their ties by instance, from the list that the island placement wrote
set spare_path [expr {[info exists ::env(SPARES)] ? $::env(SPARES) : "build/$level/spare_cells.txt"}]
set spares {}
if {![file isfile $spare_path]} {
  fail "spares: $spare_path: no such file"
} else {
  set channel [open $spare_path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^(\S+) (\S+) -?[0-9]+\.[0-9]+ -?[0-9]+\.[0-9]+ [0-9]+ (spare|tie) \S+$} $line -> name master role]} {
      fail "spares: $spare_path line $number: unparsed: $line"
      continue
    }
    dict set spares $name [list $master $role]
  }
  close $channel
  if {[dict size $spares] == 0} {
    fail "spares: $spare_path lists no spare cell"
  }
}

# utilization: standard cells, spares among them, and macros over the core, less the notch at the top.
# Fillers and decaps are spacers, so they do not count.
set die [$block getDieArea]
set core_area [expr {([um [$die dx]] - 2 * $core_margin) * ([um [$die dy]] - 2 * $core_margin)}]
if {$level eq "aou"} {
  set core_area [expr {$core_area - $notch_width * $notch_height}]
}
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
set macros {}
set decaps 0
set spares_found {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[dict exists $spares [$inst getName]]} {
    dict set spares_found [$inst getName] [$master getName]
    set spare_area [expr {$spare_area + $area}]
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isFiller]} {
    if {[string match DECAP* [$master getName]]} {
      incr decaps
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign [dict get $target utilization] low high
set text [format "utilization %.1f%% (cells %.0f um2 with %d spares of %.0f um2, macros %.0f um2, core %.0f um2, %d decaps not counted)" \
  [expr {100 * $utilization}] $cell_area [dict size $spares_found] $spare_area $macro_area $core_area $decaps]
if {$utilization < $low || $utilization > $high} {
  fail "$text, outside [expr {100 * $low}] to [expr {100 * $high}]%"
} else {
  pass $text
}

# macros: orientation and keep-out
set turned 0
foreach inst $macros {
  set name [$inst getName]
  set wanted ""
  foreach {pattern orient} [dict get $target orient] {
    if {[string match $pattern $name]} {
      set wanted $orient
      break
    }
  }
  if {$wanted eq ""} {
    fail "macro $name has no planned place"
  } elseif {[$inst getOrient] ne $wanted} {
    fail "macro $name is turned [$inst getOrient], the plan says $wanted"
    incr turned
  }
}
if {$turned == 0} {
  pass "macros: [llength $macros] turned as planned"
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu) - 1}]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "     [$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders > 0} {
  fail "keep-out: $intruders cells within $macro_halo um of a macro"
} else {
  pass "keep-out: no cell within $macro_halo um of the [llength $macros] macros"
}

# short rows get no tap
set short 0
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < 14.0} {
    incr short
  }
}
if {$short > 0} {
  fail "rows: $short rows are shorter than 14 um"
} else {
  pass "rows: none shorter than 14 um"
}

# pins: side, layer and use of the tracks
set polygon [[$block getDieAreaPolygon] getPoints]
proc pin_side {box} {
  global die level notch_left notch_right notch_height dbu
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set tolerance [expr {$dbu / 10}]
  if {$level eq "aou"} {
    if {abs([$box xMax] - $notch_left) < $tolerance && $y < $notch_height} { return notch_west }
    if {abs([$box xMin] - $notch_right) < $tolerance && $y < $notch_height} { return notch_east }
    if {abs([$box yMin] - $notch_height) < $tolerance && $x > $notch_left && $x < $notch_right} { return notch_north }
  }
  if {abs([$box yMax] - [$die yMax]) < $tolerance} { return north }
  if {abs([$box yMin] - [$die yMin]) < $tolerance} { return south }
  if {abs([$box xMax] - [$die xMax]) < $tolerance} { return east }
  if {abs([$box xMin] - [$die xMin]) < $tolerance} { return west }
  return inside
}
if {$level eq "aou"} {
  set xs {}
  set ys {}
  for {set index 0} {$index < [$polygon size]} {incr index} {
    set point [$polygon get $index]
    lappend xs [$point getX]
    lappend ys [$point getY]
  }
  set inner [lsort -integer -unique $xs]
  set notch_left [lindex $inner 1]
  set notch_right [lindex $inner end-1]
  set notch_height [lindex [lsort -integer -unique $ys] 1]
  set slice_width [um $notch_left]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "aou_slice"} {
      set slice_right [[$inst getBBox] xMax]
      set slice_width [um [[$inst getBBox] getDX]]
      break
    }
  }
  set spine_left [expr {round($slice_width * $dbu)}]
  set spine_right [expr {[$die xMax] - $spine_left}]
  # each pattern: the side it must sit on
  set sides {fab* north ahb_* north clk north hclk north rst_n north hresetn north test_mode north scan_en north
    scan_in* north scan_out* north llc0_* south llc1_* south llc2_* south llc3_* south
    d2h_req_data* notch d2h_req_valid notch_west d2h_req_credit notch_west h2d_* notch_east}
} else {
  set sides {* east}
}
set counts {}
set bad 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "pin $name has [llength $pins] shapes"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  set side [pin_side $shape]
  set wanted ""
  foreach {pattern where} $sides {
    if {[string match $pattern $name]} {
      set wanted $where
      break
    }
  }
  set where_ok [expr {$side eq $wanted || ($wanted eq "notch" && [string match notch_* $side])}]
  if {$level eq "aou" && $wanted eq "north" && ([$shape xMin] < $spine_left || [$shape xMax] > $spine_right)} {
    set where_ok 0
  }
  if {$level eq "aou" && $wanted eq "south"} {
    set west_leg [string match {llc[01]_*} $name]
    set x [$shape xMin]
    if {($west_leg && ($x < $spine_left || $x > $notch_left)) || (!$west_leg && ($x < $notch_right || $x > $spine_right))} {
      set where_ok 0
    }
  }
  if {!$where_ok || $layer ni [dict get $target pin_layers]} {
    incr bad
    if {$bad <= 5} {
      puts "     pin $name on $layer at the $side side, planned $wanted"
    }
  }
  dict incr counts "$side $layer"
}
if {$bad > 0} {
  fail "pins: $bad pins off their planned side or layer"
} else {
  pass "pins: every pin on its planned side and layer"
}

# pins per um of each side against every second track of its layers
set pitches {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set lengths [dict create east [um [$die dy]] west [um [$die dy]] north [um [$die dx]] south [um [$die dx]]]
if {$level eq "aou"} {
  dict set lengths north [um [expr {$spine_right - $spine_left}]]
  dict set lengths south [um [expr {$notch_left - $spine_left + $spine_right - $notch_right}]]
  dict set lengths notch_west [um $notch_height]
  dict set lengths notch_east [um $notch_height]
  dict set lengths notch_north [um [expr {$notch_right - $notch_left}]]
}
set by_side {}
dict for {key count} $counts {
  lassign $key side layer
  dict lappend by_side $side $layer $count
}
dict for {side entries} $by_side {
  if {$side eq "inside"} {
    continue
  }
  set length [dict get $lengths $side]
  set used 0
  set layers {}
  foreach {layer count} $entries {
    incr used $count
    lappend layers $layer
  }
  set capacity 0.0
  foreach layer [dict get $target pin_layers] {
    set direction [[[[ord::get_db] getTech] findLayer $layer] getDirection]
    set across [expr {$side in {north south notch_north} ? "VERTICAL" : "HORIZONTAL"}]
    if {$direction eq $across} {
      set capacity [expr {$capacity + $length / (2 * [dict get $pitches $layer])}]
    }
  }
  set text [format "pins: %s side, %d pins on %s over %.1f um, %.1f per um of %.1f" \
    $side $used [join [lsort -unique $layers] /] $length [expr {$used / $length}] [expr {$capacity / $length}]]
  if {$used > $capacity} {
    fail "$text, over the tracks"
  } else {
    pass $text
  }
}

# supply pins on the planned layer
foreach net {VDD VSS} {
  set layers {}
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    fail "supply: no net $net"
    continue
  }
  foreach bterm [$supply getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if {[lindex $layers end] ne [dict get $target supply_layer]} {
    fail "supply: $net pins on {$layers}, the highest planned on [dict get $target supply_layer]"
  } else {
    pass "supply: $net pins on $layers"
  }
}

# every listed spare placed, as the master that the list gives
set missing {}
dict for {name entry} $spares {
  if {![dict exists $spares_found $name]} {
    lappend missing $name
  } elseif {[dict get $spares_found $name] ne [lindex $entry 0]} {
    fail "spares: $name is a [dict get $spares_found $name], the list gives [lindex $entry 0]"
  }
}
if {[llength $missing] > 0} {
  fail "spares: [llength $missing] listed spare cells are not placed, for example [lindex $missing 0]"
} elseif {[dict size $spares] > 0} {
  pass "spares: [dict size $spares] listed spare and tie cells placed as listed"
}

# scan: every flop but the reset synchronizers' swapped, chains within limit and domain
set plain 0
set scan_flops 0
set scan_names {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master] && ![regexp {sync_(meta|stable|delay|reset_n|open)} [$inst getName]]} {
    incr plain
  }
  if {[string match SDFH* $master]} {
    incr scan_flops
    dict set scan_names [$inst getName] 1
  }
}
if {$plain > 0} {
  fail "scan: $plain flops outside the reset synchronizers are not scan flops"
} else {
  pass "scan: $scan_flops scan flops, none left unswapped"
}

proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# scan inputs and ports that a net reaches through the buffers that repair put on it
proc scan_loads {net} {
  set loads {}
  set ports {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend loads $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  list $loads $ports
}

set chain_count 0
set longest 0
set broken 0
set chained {}
dict for {clock ports} $scan_chains {
  lassign $ports first count
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set domains {}
    set ends {}
    while {$net ne "NULL"} {
      lassign [scan_loads $net] loads ends
      if {[llength $loads] != 1} {
        break
      }
      set inst [lindex $loads 0]
      if {[dict exists $chained [$inst getName]]} {
        fail "scan: chain $chain meets [$inst getName] a second time"
        incr broken
        break
      }
      incr length
      dict set chained [$inst getName] $chain
      dict set domains [clock_port [[$inst findITerm CLK] getNet]] 1
      set net [[$inst findITerm QN] getNet]
    }
    if {[llength $loads] > 1} {
      fail "scan: chain $chain forks into [llength $loads] scan inputs after $length flops"
      incr broken
    } elseif {$length > 0 && "scan_out\[$chain\]" ni $ends} {
      fail "scan: chain $chain ends after $length flops without reaching scan_out\[$chain\]"
      incr broken
    }
    incr chain_count
    set longest [expr {max($longest, $length)}]
    if {$length == 0} {
      fail "scan: chain $chain is not stitched"
      incr broken
    } elseif {$length > $scan_chain_limit} {
      fail "scan: chain $chain holds $length flops, over $scan_chain_limit"
      incr broken
    }
    if {[dict size $domains] > 1 || ($length > 0 && [lindex [dict keys $domains] 0] ne $clock)} {
      fail "scan: chain $chain crosses clock domains ([dict keys $domains])"
      incr broken
    }
  }
}
if {$broken == 0} {
  pass "scan: $chain_count chains, the longest $longest flops"
}

# every scan flop on a chain or a listed spare flop, which is clocked but never stitched
set spare_flops {}
dict for {name entry} $spares {
  if {[lindex $entry 1] eq "spare" && [string match SDFH* [lindex $entry 0]]} {
    dict set spare_flops $name 1
  }
}
set stitched_spares {}
dict for {name chain} $chained {
  if {[dict exists $spare_flops $name]} {
    lappend stitched_spares "$name (chain $chain)"
  }
}
set off_chain {}
foreach name [dict keys $scan_names] {
  if {![dict exists $chained $name] && ![dict exists $spare_flops $name]} {
    lappend off_chain $name
  }
}
if {[llength $stitched_spares] > 0} {
  fail "scan: [llength $stitched_spares] listed spare flops are on a chain, for example [lindex $stitched_spares 0]"
}
if {[llength $off_chain] > 0} {
  fail "scan: [llength $off_chain] scan flops are on no chain and not listed as spares, for example [lindex $off_chain 0]"
}
set placed_spares 0
foreach name [dict keys $spare_flops] {
  if {[dict exists $scan_names $name]} {
    incr placed_spares
  }
}
if {[llength $stitched_spares] == 0 && [llength $off_chain] == 0} {
  pass "scan: $scan_flops scan flops, [dict size $chained] on the chains and $placed_spares listed spare flops"
}

if {[llength $failures] > 0} {
  puts "floorplan check of $level: [llength $failures] failures"
  exit 1
}
puts "floorplan check of $level: passed"
