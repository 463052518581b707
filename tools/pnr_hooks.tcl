# repairs on the routed database on extracted parasitics, then the markers that its rounds leave; its repair
# of limits also buffers pins that sit at a limit, so it runs only where the timer finds one broken
proc repair_routed {hold_margin repair_limits rules} {
  set options [list -hold_margin $hold_margin -hold_args [list -hold_missed_only] -extract_args [list -ext_model_file $rules]]
  if {!$repair_limits} {
    lappend options -skip_design
  }
  seed_fill_masters
  repair_routed_timing {*}$options
  finish_route
}

# each round of repair_routed_timing checks that the layout can still be filled, with the spacer masters
# that the design already holds, by implant; with only RVT decaps there (4 sites and more) it fails on the
# odd gap left beside a new hold buffer (DPL-0002) or beside an LVT or SLVT cell (DPL-0050) and undoes the
# round, so a 1-site filler of each threshold voltage is placed first
proc seed_fill_masters {} {
  set block [ord::get_db_block]
  set spacers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict set spacers [[$inst getMaster] getName] 1
    }
  }
  if {[dict size $spacers] == 0} {
    return
  }
  set row [lindex [$block getRows] 0]
  set box [$row getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
  }
  foreach vt {R L SL} {
    set master [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_$vt]
    if {[dict exists $spacers [$master getName]]} {
      continue
    }
    set x [$box xMin]
    foreach span [lsort -integer -index 0 $taken] {
      if {[lindex $span 0] >= $x + [$master getWidth]} {
        break
      }
      set x [expr {max($x, [lindex $span 1])}]
    }
    set filler [odb::dbInst_create $block $master fill_seed_$vt]
    $filler setOrient [$row getOrient]
    $filler setLocation $x [$box yMin]
    $filler setPlacementStatus PLACED
    lappend taken [list $x [expr {$x + [$master getWidth]}]]
    puts "fill: [$master getName] at [expr {$x / 1000.0}] [expr {[$box yMin] / 1000.0}] for the repair's fill check"
  }
}

# hold repair to the margin alone: without -hold_missed_only the repair also pads every end that meets the
# margin narrowly, which took 1,001 buffers in the top and 432 in the slice at global route
proc repair_hold {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}
