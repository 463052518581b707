# steps that both levels take around their clock trees

# one buffer at each switching port; repair passes over nets that case analysis holds constant, yet sign-off
# holds them to the slew limit too, so the test controls and the mbist select are repaired once with their
# case analysis lifted
proc prepare_for_tree {} {
  buffer_ports
  buffer_bare_inputs
  set held [get_ports -quiet $::case_pins]
  if {[llength $held] < [llength $::case_pins]} {
    set held [concat $held [get_pins -quiet $::case_pins]]
  }
  foreach {mode sdc} $::env(MODES) {
    set_mode $mode
    unset_case_analysis $held
  }
  repair_design
  read_scenes
  keep_case_trees $held
  detailed_placement
}

# later repairs see those nets as constants and size their buffers blind, down to a delay cell that broke the
# slew limit at sign-off, so every buffer and inverter that they pass through is kept as built
proc keep_case_trees {held} {
  set block [ord::get_db_block]
  set nets {}
  foreach object $held {
    set name [get_full_name [get_nets -of_objects $object]]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "keep_case_trees: no net $name in the database"
    }
    lappend nets $net
  }
  set kept {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [dict exists $kept [$inst getName]]} {
        continue
      }
      $inst setDoNotTouch 1
      dict set kept [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  puts "keep_case_trees: [dict size $kept] buffers and inverters kept"
}

# the tree builder takes a clock port for an ideal source, while the constraints drive it with a small
# buffer, so each clock port gets a strong buffer beside its pin and the long wire to the root starts there
proc buffer_clock_port {port cell} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set inward 2.0
  if {[$box yMax] == [$die yMax]} {
    set y [expr {$y - $inward}]
  } elseif {[$box yMin] == [$die yMin]} {
    set y [expr {$y + $inward}]
  } elseif {[$box xMax] == [$die xMax]} {
    set x [expr {$x - $inward}]
  } else {
    set x [expr {$x + $inward}]
  }
  set buffer [insert_buffer -buffer_cell $cell -net [get_nets [[$bterm getNet] getName]] -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_root]
  set_dont_touch $buffer
  puts "clock port $port: $cell at [format {%.2f %.2f} $x $y]"
}

# the tree builder places its root among the sinks, and a root far from its port buffer gets a slow edge
# over the wire between them, so that wire gets a repeater halfway
proc repeat_root_wire {port cell longest} {
  set block [ord::get_db_block]
  set driver ""
  foreach inst [$block getInsts] {
    if {[string match ${port}_port_buffer* [$inst getName]]} {
      set driver $inst
    }
  }
  set net [[$driver findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    puts "clock port $port: [llength $loads] loads behind its buffer, no repeater"
    return
  }
  set from [$driver getBBox]
  set to [[lindex $loads 0] getBBox]
  set x [expr {([$from xMin] + [$to xMin]) / 2000.0}]
  set y [expr {([$from yMin] + [$to yMin]) / 2000.0}]
  set length [expr {(abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])) / 1000.0}]
  if {$length <= $longest} {
    puts [format "clock port %s: %.1f um to the root, no repeater" $port $length]
    return
  }
  set root [lindex $loads 0]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $root} {
      set root_input [get_pins [$root getName]/[[$iterm getMTerm] getName]]
    }
  }
  set_dont_touch [insert_buffer -buffer_cell $cell -load_pins $root_input -location [list $x $y] \
    -buffer_name ${port}_trunk_buffer -net_name ${port}_trunk]
  puts [format "clock port %s: %.1f um to the root, repeater at %.2f %.2f" $port $length $x $y]
}

# port budgets follow the tree's mean arrival, so the constraints are read again before the repairs
proc repair_after_tree {} {
  set ::clock_tree_built 1
  read_scenes
  estimate_parasitics -placement

  repair_timing -setup
  repair_hold $::hold_margin
  buffer_bare_inputs
  detailed_placement
  check_placement -verbose

  estimate_parasitics -placement
  report_clock_skew
  report_clock_skew -hold
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $::out/clock_setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $::out/clock_hold.rpt
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_design_area
}

# spare flops join the tree as ordinary sinks, and only then are kept from the repairs like the other spares
proc keep_spare_flops {} {
  set block [ord::get_db_block]
  set list [open $::out/spare_cells.txt]
  set kept 0
  while {[gets $list line] >= 0} {
    if {[regexp {^(\S+) SDFH\S* } $line -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "spares: no instance $name"
      }
      $inst setDoNotTouch 1
      incr kept
    }
  }
  close $list
  puts "spares: $kept spare flops clocked by the tree and kept from repair"
}
