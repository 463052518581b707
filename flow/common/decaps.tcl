# decap cells after the clock tree and hold repair, before global routing: gaps beside clock buffers and
# clock gates first, then gaps among flop clusters, then the rest, up to the level's target capacitance

proc place_decaps {target_pf} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]

  # the kit gives no timing view for its decaps; each finger pair counts as the gate of an INVx1
  # (0.62 fF of input capacitance at the typical corner)
  set masters {}
  foreach {cell fingers} {DECAPx10 10 DECAPx6 6 DECAPx4 4 DECAPx2 2 DECAPx1 1} {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "decaps: no master ${cell}_ASAP7_75t_R"
    }
    lappend masters [list $master [$master getWidth] [expr {0.62 * $fingers}]]
  }
  set narrowest [lindex $masters end 1]

  # anchors: clock buffers and clock gates, and flops, binned by 5 um
  set bin [expr {5 * $dbu}]
  set clock_cells {}
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    lassign [$inst getLocation] x y
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    if {[string match ICG* $name]} {
      dict lappend clock_cells $key [list $x $y]
      continue
    }
    if {[$master isSequential]} {
      dict lappend flops $key [list $x $y]
      continue
    }
    if {[regexp {^(BUF|INV|CKINV)} $name]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          dict lappend clock_cells $key [list $x $y]
          break
        }
      }
    }
  }

  # gaps between placed cells in each row; blockages, such as the hold bands at macro pins, stay empty
  set occupied {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set tall {}
  dict for {y spans} $occupied {
    foreach span $spans {
      if {[lindex $span 2] - $y > [expr {round(0.27 * $dbu)}]} {
        lappend tall [list [lindex $span 0] $y [lindex $span 1] [lindex $span 2]]
      }
    }
  }
  set gaps {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set top [$box yMax]
    set spans [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    foreach area [concat $blocked $tall] {
      lassign $area x0 y0 x1 y1
      if {$y0 < $top && $y1 > $y} {
        lappend spans [list $x0 $x1 $y1]
      }
    }
    set cursor [$box xMin]
    foreach span [lsort -integer -index 0 [concat $spans [list [list [$box xMax] [$box xMax] 0]]]] {
      lassign $span x0 x1
      if {$x1 < [$box xMin] || $x0 > [$box xMax]} {
        continue
      }
      set site [[$row getSite] getWidth]
      set start [expr {[$box xMin] + (($cursor - [$box xMin] + $site - 1) / $site) * $site}]
      set end [expr {[$box xMin] + (($x0 - [$box xMin]) / $site) * $site}]
      if {$end - $start >= 2 * $narrowest} {
        lappend gaps [list $start $end $y [$row getOrient] $site]
      }
      set cursor [expr {max($cursor, $x1)}]
    }
  }

  # each gap by the nearest anchor of the first kind within reach, then by flops within reach
  set reach [expr {round(3 * $dbu)}]
  set ranked {}
  foreach gap $gaps {
    lassign $gap x0 x1 y
    set middle [expr {($x0 + $x1) / 2}]
    set nearest ""
    set neighbours 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$middle / $bin + $dx}] [expr {$y / $bin + $dy}]]
        if {[dict exists $clock_cells $key]} {
          foreach point [dict get $clock_cells $key] {
            set distance [expr {abs([lindex $point 0] - $middle) + abs([lindex $point 1] - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
              set nearest $distance
            }
          }
        }
        if {[dict exists $flops $key]} {
          foreach point [dict get $flops $key] {
            if {abs([lindex $point 0] - $middle) + abs([lindex $point 1] - $y) <= $reach} {
              incr neighbours
            }
          }
        }
      }
    }
    if {$nearest ne "" && $nearest <= $reach} {
      lappend ranked [list 0 $nearest $gap]
    } elseif {$neighbours >= 4} {
      lappend ranked [list 1 [expr {-$neighbours}] $gap]
    } else {
      lappend ranked [list 2 0 $gap]
    }
  }
  set ranked [lsort -integer -index 0 [lsort -integer -index 1 $ranked]]

  # at most half of each gap, from its left end, so that later repair finds room in every gap
  set placed {}
  set total_ff 0.0
  set count 0
  set target_ff [expr {1000.0 * $target_pf}]
  set kinds {0 0 1 0 2 0}
  foreach entry $ranked {
    if {$total_ff >= $target_ff} {
      break
    }
    lassign $entry kind order gap
    lassign $gap x0 x1 y orient site
    set room [expr {(($x1 - $x0) / 2 / $site) * $site}]
    set x $x0
    foreach candidate $masters {
      lassign $candidate master width capacitance
      while {$x + $width <= $x0 + $room && $total_ff < $target_ff} {
        set inst [odb::dbInst_create $block $master decap_$count]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
        set total_ff [expr {$total_ff + $capacitance}]
        dict incr placed [$master getName]
        dict incr kinds $kind
        incr count
      }
    }
  }
  global_connect

  dict for {master number} $placed {
    puts "decaps: $number $master"
  }
  puts [format "decaps: %d cells, %.1f pF of the %.1f pF target, %d beside clock cells, %d among flops, %d elsewhere, in %d gaps" \
    $count [expr {$total_ff / 1000}] $target_pf [dict get $kinds 0] [dict get $kinds 1] [dict get $kinds 2] [llength $gaps]]
}
