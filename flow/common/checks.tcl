# a constraint that matches nothing stops the flow
proc read_constraints {sdc {mode ""}} {
  sta::redirect_string_begin
  set failed [catch {read_sdc {*}[expr {$mode eq "" ? {} : [list -mode $mode]}] $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "constraints: $message"
  }
  set misses [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*(not found|does nothing|no clock|matches nothing|is empty).*$} $text]
  if {[llength $misses] > 0} {
    error "constraints: [llength $misses] lines match nothing in $sdc"
  }
}

# each mode of MODES at each corner, so that repairs see the paths that the test modes free
set scenes_made {}
proc read_scenes {} {
  foreach {mode sdc} $::env(MODES) {
    read_constraints $sdc $mode
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  foreach {mode sdc} $::env(MODES) {
    foreach corner $::corners {
      if {![dict exists $::scenes_made ${mode}_$corner]} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $::liberty_files $corner]
        dict set ::scenes_made ${mode}_$corner 1
      }
    }
  }
  set_mode [lindex $::env(MODES) 0]
}

proc check_constraints {report} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  set channel [open $report w]
  puts $channel $text
  close $channel
  if {$text ne ""} {
    puts $text
    error "constraints: check_setup is not clean, see $report"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        error "macro $name overlaps [$other getName]"
      }
    }
  }
  puts "macros: [llength $macros] placed legally"
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "supplies: $open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
