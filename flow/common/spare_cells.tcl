# spare cell islands on an even grid over the rows, placed before global placement as fixed cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

# each island: two rows of equal width, the flop and the tie at the ends of the lower one
set island_rows {
  {SDFHx1 flop} {XOR2x1 xor} {OAI21x1 oai} {TIELOx1 tie}
  {INVx2 inv_0} {INVx2 inv_1} {BUFx2 buf_0} {BUFx2 buf_1} {NAND2x1 nand_0} {NAND2x1 nand_1}
  {NOR2x1 nor_0} {NOR2x1 nor_1} {AO21x1 ao}
}
set lower_row_cells 4
set spares_per_island [expr {[llength $island_rows] - 1}]

set widths {}
set row_widths {0 0}
set index 0
foreach entry $island_rows {
  lassign $entry cell kind
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_ASAP7_75t_R"
  }
  dict set widths $kind [$master getWidth]
  set row [expr {$index < $lower_row_cells ? 0 : 1}]
  lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth]}]
  incr index
}
set island_width [tcl::mathfunc::max {*}$row_widths]

# count against the synthesized cells, which are all that stand unplaced before global placement
set logic_cells 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced] && [[$inst getMaster] getType] eq "CORE"} {
    incr logic_cells
  }
}
set wanted [expr {round($spare_share * $logic_cells / $spares_per_island)}]

# rows, and what blocks them: fixed cells, macro halos, blockages and a band around every pin
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
set row_height [expr {[lindex $rows 0 5] - [lindex $rows 0 0]}]

set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? [dbu $macro_halo] : 0}]
  lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepout [dbu $spare_pin_keepout]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend obstacles [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}

# obstacles by the rows that they cross
set row_index {}
set blocked {}
set position 0
foreach row $rows {
  dict lappend row_index [lindex $row 0] $position
  dict set blocked $position {}
  incr position
}
foreach obstacle $obstacles {
  lassign $obstacle x0 y0 x1 y1
  set position 0
  foreach row $rows {
    if {[lindex $row 0] < $y1 && [lindex $row 5] > $y0} {
      dict lappend blocked $position [list $x0 $x1]
    }
    incr position
  }
}

# free stretches of each row, and of each pair of abutting rows
set free {}
dict for {position spans} $blocked {
  lassign [lindex $rows $position] y left right
  set cursor $left
  set stretches {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x1 <= $left || $x0 >= $right} {
      continue
    }
    if {$x0 > $cursor} {
      lappend stretches [list $cursor [expr {min($x0, $right)}]]
    }
    set cursor [expr {max($cursor, $x1)}]
  }
  if {$cursor < $right} {
    lappend stretches [list $cursor $right]
  }
  dict set free $position $stretches
}

proc pair_stretches {lower upper} {
  set stretches {}
  foreach a [dict get $::free $lower] {
    foreach b [dict get $::free $upper] {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 - $x0 >= $::island_width} {
        lappend stretches [list $x0 $x1]
      }
    }
  }
  return $stretches
}

# the island nearest to a grid point, on two abutting rows, with its origin on a site of the lower row
proc island_at {x y reach} {
  global rows row_index row_height island_width
  set best ""
  set best_distance ""
  set position 0
  foreach row $rows {
    lassign $row row_y left right orient site
    set next [expr {$row_y + $row_height}]
    if {abs($row_y - $y) > $reach || ![dict exists $row_index $next]} {
      incr position
      continue
    }
    foreach upper [dict get $row_index $next] {
    foreach stretch [pair_stretches $position $upper] {
      lassign $stretch x0 x1
      set first [expr {$left + (($x0 - $left + $site - 1) / $site) * $site}]
      set last [expr {$left + (($x1 - $island_width - $left) / $site) * $site}]
      if {$last < $first} {
        continue
      }
      set wanted [expr {$left + (($x - $left) / $site) * $site}]
      set candidate [expr {min(max($wanted, $first), $last)}]
      set distance [expr {abs($candidate - $x) + abs($row_y - $y)}]
      if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
        set best [list $candidate $position $upper]
        set best_distance $distance
      }
    }
    }
    incr position
  }
  return $best
}

proc grid_islands {pitch} {
  set core [[ord::get_db_block] getCoreArea]
  set islands {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
      set island [island_at [expr {round($x)}] [expr {round($y)}] [expr {$pitch / 2}]]
      if {$island ne ""} {
        lappend islands $island
      }
    }
  }
  return $islands
}

# the widest pitch that still gives the wanted count
set core [$block getCoreArea]
set pitch [expr {sqrt(double([$core dx]) * [$core dy] / $wanted)}]
set islands [grid_islands $pitch]
while {[llength $islands] < $wanted} {
  set pitch [expr {$pitch * 0.995}]
  set islands [grid_islands $pitch]
}
puts [format "spares: %d islands at a pitch of %.2f um, for %d synthesized cells" [llength $islands] [um $pitch] $logic_cells]

# clock of each island's flop: the domain whose port lies within its reach, else clk
proc island_clock {x y} {
  global spare_clock_reach block
  foreach {port reach} $spare_clock_reach {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set distance [expr {abs(($x - [$box xMin])) + abs(($y - [$box yMin]))}]
    if {$distance <= [dbu $reach]} {
      return $port
    }
  }
  return clk
}

set list_file [open $out/spare_cells.txt w]
puts $list_file "# generated by flow/common/spare_cells.tcl"
puts $list_file "# instance master x_um y_um island role clock"
set number 0
set centres {}
foreach island $islands {
  lassign $island x lower upper
  set name [format spare_%02d $number]
  set low [odb::dbNet_create $block ${name}_low]
  set clock [island_clock $x [lindex $rows $lower 0]]
  set clock_net [[$block findBTerm $clock] getNet]
  set cursor [list $x $x]
  set index 0
  foreach entry $island_rows {
    lassign $entry cell kind
    set row [expr {$index < $lower_row_cells ? 0 : 1}]
    set position [expr {$row == 0 ? $lower : $upper}]
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] ${name}_$kind]
    $inst setOrient [lindex $rows $position 3]
    $inst setLocation [lindex $cursor $row] [lindex $rows $position 0]
    $inst setPlacementStatus FIRM
    lset cursor $row [expr {[lindex $cursor $row] + [dict get $widths $kind]}]
    set role spare
    set domain -
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
        set domain $clock
      } elseif {$pin eq "L"} {
        $iterm connect $low
        set role tie
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }

    # the tree builder must reach a spare flop, so only the gates and the tie are kept from repair here
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    lassign [$inst getLocation] cell_x cell_y
    puts $list_file [format "%s %s %.3f %.3f %d %s %s" [$inst getName] [[$inst getMaster] getName] \
      [um $cell_x] [um $cell_y] $number $role $domain]
    incr index
  }
  $low setDoNotTouch 1
  lappend centres [list [expr {$x + $island_width / 2}] [expr {[lindex $rows $lower 0] + $row_height}]]
  incr number
}
close $list_file
global_connect

# farthest row site from its nearest island, sampled every micron along each row
set farthest 0
set farthest_at {0 0}
set sample [dbu 1.0]
foreach row $rows {
  lassign $row y left right
  for {set x $left} {$x < $right} {incr x $sample} {
    set nearest ""
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_at [list $x $y]
    }
  }
}
set share [expr {100.0 * $number * $spares_per_island / $logic_cells}]
puts [format "spares: %d cells (%.2f%% of %d), %d ties, every row site within %.1f um of an island (limit %.1f), farthest at %.1f %.1f" \
  [expr {$number * $spares_per_island}] $share $logic_cells $number [um $farthest] $spare_reach \
  [um [lindex $farthest_at 0]] [um [lindex $farthest_at 1]]]
if {[um $farthest] > $spare_reach} {
  error [format "spares: a row site lies %.1f um from the nearest island, over %.1f" [um $farthest] $spare_reach]
}
