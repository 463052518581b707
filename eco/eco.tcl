# steps that the ECO stage repeats for the cells that it adds

# fill is taken out around each new cell, and the detailed placer legalizes the new cells alone with every
# other cell locked
proc legalize_new_cells {new_cells} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set bucket [expr {2 * $units}]
  set margin [expr {3 * $units}]
  set windows {}
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    for {set column [expr {($x - $margin) / $bucket}]} {$column <= ($x + $margin) / $bucket} {incr column} {
      for {set row [expr {($y - $margin) / $bucket}]} {$row <= ($y + $margin) / $bucket} {incr row} {
        dict set windows $column,$row 1
      }
    }
  }
  set fill_removed 0
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      if {[dict exists $windows [expr {$x / $bucket}],[expr {$y / $bucket}]]} {
        odb::dbInst_destroy $inst
        incr fill_removed
      }
    }
  }

  set new_names {}
  foreach inst $new_cells {
    dict set new_names [$inst getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco: [llength $new_cells] cells placed, $fill_removed fill cells taken out around them"
}

# detailed wires come off every net that the edit touched, so that the incremental global route and the
# detailed router route them again
proc unroute_nets {names} {
  set block [ord::get_db_block]
  set unrouted 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "eco: [llength $names] nets touched, $unrouted of them unrouted"
}

# signal pins of a cell in one direction
proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {($direction eq "out") == [$iterm isOutputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# worst setup and hold slack of each mode at each corner, and the worst setup slack of all
proc report_scene_slacks {} {
  set worst_setup 0
  foreach {mode sdc} $::env(MODES) {
    set_mode $mode
    set worst_setup [expr {min($worst_setup, [sta::worst_slack_cmd max])}]
    foreach corner $::corners {
      puts "eco: $mode at $corner"
      report_checks -scenes ${mode}_$corner -path_delay min_max -format slack_only
    }
  }
  set_mode [lindex $::env(MODES) 0]
  return $worst_setup
}
