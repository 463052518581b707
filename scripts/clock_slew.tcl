if {[info exists ::env(SESSION_THREADS)]} {
  set_thread_count $::env(SESSION_THREADS)
}

# extraction of one level at this corner, as the flat timing runs extract it
if {[info exists ::env(SPEF_OUT)]} {
  source [file join [file dirname [info script]] flat_timing.tcl]
}

source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] .. flow common checks.tcl]

# the constraints set a variable of the same name, so the settings' list of SRAM masters is kept apart
set macro_masters $sram_masters
set block [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : ""}]
set start_time [clock seconds]
set mode $::env(MODE)
set name "$level $corner $mode"
foreach file [list $::env(ODB) $::env(SPEF) $::env(SDC)] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "clock slew: $file is missing or empty"
  }
}

with_output_to_variable units { report_units }
if {![regexp -line {^\s*time 1ps$} $units]} {
  error "clock slew: the time unit is not 1ps:\n$units"
}

# layout, constraints of the mode, propagated clocks, then the parasitics
read_db $::env(ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# every driver with a load must carry parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
        $annotation -> unannotated listed partial]} {
  error "clock slew: unparsed annotation report:\n$annotation"
}
set bare {}
foreach pin_name [string trim $listed] {
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend bare $pin_name
  }
}
if {[llength $bare] > 0 || $partial > 0} {
  error "clock slew: drivers without parasitics: $partial in part, [llength $bare] with loads: [lrange $bare 0 19]"
}

# clock-path limits as the timer holds them, read back from the constraints that it writes out
set written [file join $out loaded.sdc]
write_sdc $written
set channel [open $written]
set limit_lines [lsearch -all -inline -glob [split [read $channel] \n] {set_max_transition *}]
close $channel
set limits {}
foreach line $limit_lines {
  if {[string first " -clock_path" $line] < 0} {
    continue
  }
  if {![regexp {^set_max_transition((?: -(?:clock_path|data_path|rise|fall))+) (\S+) \[get_clocks \{([^\}]+)\}\]$} \
          $line -> flags value clock_names] || ![string is double -strict $value]} {
    error "clock slew: unparsed limit in the loaded constraints: $line"
  }
  set edges {}
  foreach edge {rise fall} {
    if {[string first " -$edge" $flags] >= 0} {
      lappend edges $edge
    }
  }
  if {[llength $edges] == 0} {
    set edges {rise fall}
  }
  foreach clock_name $clock_names {
    foreach edge $edges {
      dict set limits $clock_name $edge $value
    }
  }
}

set report [open [file join $out report.txt] w]
puts $report "Clock slew in $mode at the $corner corner, $level, extracted parasitics, propagated clocks (ps)."
puts $report "constraints: $::env(SDC)"
puts $report "parasitics: $::env(SPEF)\n"
puts $report "clock-path limits as loaded"
foreach line $limit_lines {
  puts $report "  $line"
}

set clocks [lmap clock [all_clocks] { get_name $clock }]
if {[llength $clocks] == 0} {
  error "clock slew: the constraints of $mode define no clock"
}

# a clock without a limit is a failure of the constraints, never a default
set missing {}
foreach clock_name $clocks {
  foreach edge {rise fall} {
    if {![dict exists $limits $clock_name $edge]} {
      lappend missing "$clock_name $edge"
    }
  }
}
if {[llength $missing] > 0} {
  set line "$name: no clock-path slew limit for [join $missing {, }] in the constraints; FAIL"
  puts $report "\n$line"
  close $report
  set channel [open [file join $out result.txt] w]
  puts $channel $line
  close $channel
  puts "clock slew: $line"
  exit 1
}

# every pin on the nets of each clock's network, with the clocks that reach it
set register_cells {}
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
set network {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach net [sta::find_clk_nets $clock] {
    foreach pin [get_pins -quiet -of_objects $net] {
      dict set network [get_full_name $pin] pin $pin
      dict lappend network [get_full_name $pin] clocks $clock_name
    }
    foreach port [get_ports -quiet -of_objects $net] {
      dict set network [get_full_name $port] port $port
      dict lappend network [get_full_name $port] clocks $clock_name
    }
  }
}
if {[dict size $network] == 0} {
  error "clock slew: no pin on any clock network in $mode"
}

# kind, slews and limit of every pin
set kinds {port buffer inverter {clock gate} {gate or mux} register {register data} macro {slice copy}}
set counts [dict create]
foreach kind $kinds {
  dict set counts $kind 0
}
set sinks [dict create]
set reached [dict create]
set highest {}
set worst_by_clock {}
set worst_by_kind {}
set over {}
dict for {pin_name entry} $network {
  if {[dict exists $entry port]} {
    set object [dict get $entry port]
    set kind port
  } else {
    set object [dict get $entry pin]
    set cell [get_cells -of_objects $object]
    set master [get_property $cell ref_name]
    set library_cell [get_lib_cells -quiet */$master]
    if {$library_cell eq ""} {
      error "clock slew: $pin_name is on a clock network, but $master has no timing view"
    }
    set library_cell [lindex $library_cell 0]
    if {$master in $macro_masters} {
      set kind macro
      dict set reached [get_full_name $cell] $master
    } elseif {$master eq $block} {
      set kind {slice copy}
      dict set reached [get_full_name $cell] $master
    } elseif {[get_property $library_cell is_clock_gate]} {
      set kind {clock gate}
    } elseif {[get_property $library_cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $library_cell is_inverter]} {
      set kind inverter
    } elseif {[get_property $object is_register_clock]} {
      set kind register
    } elseif {[dict exists $register_cells [get_full_name $cell]]} {
      set kind {register data}
    } else {
      set kind {gate or mux}
    }
  }
  dict incr counts $kind
  if {$kind in {register macro {slice copy}}} {
    foreach clock_name [dict get $entry clocks] {
      dict incr sinks $clock_name
    }
  }

  foreach edge {rise fall} {
    set slew [get_property $object slew_max_$edge]
    if {![string is double -strict $slew]} {
      error "clock slew: no $edge slew at $pin_name"
    }
    set limit ""
    foreach clock_name [lsort -unique [dict get $entry clocks]] {
      set clock_limit [dict get $limits $clock_name $edge]
      if {$limit eq "" || $clock_limit < $limit} {
        set limit $clock_limit
      }
    }
    lappend highest [list $slew $edge $limit $kind $pin_name]
    if {![dict exists $worst_by_kind $kind] || $slew > [dict get $worst_by_kind $kind]} {
      dict set worst_by_kind $kind $slew
    }
    foreach clock_name [dict get $entry clocks] {
      if {![dict exists $worst_by_clock $clock_name] || $slew > [lindex [dict get $worst_by_clock $clock_name] 0]} {
        dict set worst_by_clock $clock_name [list $slew $edge $limit $kind $pin_name]
      }
    }
    if {$slew > $limit} {
      lappend over [list $slew $edge $limit $kind $pin_name]
    }
  }
}

# every clock reaches sinks, and every macro and slice copy is on a tree
foreach clock_name $clocks {
  if {![dict exists $sinks $clock_name]} {
    error "clock slew: $clock_name reaches no register, macro or slice clock pin in $mode"
  }
}
set unreached {}
foreach master [concat $macro_masters $block] {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    if {![dict exists $reached [get_full_name $cell]]} {
      lappend unreached [get_full_name $cell]
    }
  }
}
if {[llength $unreached] > 0} {
  error "clock slew: no clock reaches [join $unreached {, }] in $mode"
}
set off_tree 0
foreach pin [all_registers -clock_pins] {
  if {![dict exists $network [get_full_name $pin]]} {
    incr off_tree
    if {$off_tree <= 20} {
      puts "clock slew: register clock pin on no clock network: [get_full_name $pin]"
    }
  }
}
if {$off_tree > 0} {
  error "clock slew: $off_tree register clock pins lie on no clock network in $mode"
}

# pins by kind
set pin_count [dict size $network]
set summary {}
puts $report "\npins on the clock networks, by kind"
puts $report [format "  %-13s %8s %10s" kind pins "worst slew"]
foreach kind $kinds {
  set count [dict get $counts $kind]
  if {$count > 0} {
    puts $report [format "  %-13s %8d %10.2f" $kind $count [dict get $worst_by_kind $kind]]
    lappend summary "$count $kind"
  } else {
    puts $report [format "  %-13s %8d %10s" $kind $count -]
  }
}
puts $report [format "  %-13s %8d" all $pin_count]
dict for {clock_name count} $sinks {
  puts $report "  $clock_name reaches $count register, macro and slice clock pins"
}

# verdict, and every pin over its limit, worst first
set highest [lsort -real -decreasing -index 0 $highest]
lassign [lindex $highest 0] worst_slew worst_edge worst_limit worst_kind worst_pin
set verdict [expr {[llength $over] == 0 ? "PASS" : "FAIL"}]
set pins_over [llength [lsort -unique [lmap entry $over { lindex $entry 4 }]]]
set line [format "%s: worst %.2f ps (%s) at %s %s, limit %.2f ps, %d of %d pins over the limit, %d s; %s" \
  $name $worst_slew $worst_edge $worst_kind $worst_pin $worst_limit $pins_over $pin_count \
  [expr {[clock seconds] - $start_time}] $verdict]
puts $report "\nworst: [format {%.2f ps %s at %s %s, limit %.2f ps} $worst_slew $worst_edge $worst_kind $worst_pin $worst_limit]"
dict for {clock_name entry} $worst_by_clock {
  lassign $entry slew edge limit kind pin_name
  puts $report [format "  %-6s %.2f ps %s at %s %s, limit %.2f ps" $clock_name $slew $edge $kind $pin_name $limit]
}
puts $report "\ntwenty highest slews"
foreach entry [lrange $highest 0 19] {
  lassign $entry slew edge limit kind pin_name
  puts $report [format "    %8.2f ps %-4s limit %6.2f  %-12s %s" $slew $edge $limit $kind $pin_name]
}
puts $report "\npins over the limit: $pins_over"
set listed [lmap entry [lsort -real -decreasing -index 0 $over] {
  lassign $entry slew edge limit kind pin_name
  format "    %8.2f ps %-4s limit %6.2f  %-12s %s" $slew $edge $limit $kind $pin_name
}]
foreach entry $listed {
  puts $report $entry
}
close $report

set channel [open [file join $out result.txt] w]
puts $channel $line
puts $channel "  pins: [join $summary {, }]"
foreach entry $listed {
  puts $channel $entry
}
close $channel
puts "clock slew: $line"
if {$verdict ne "PASS"} {
  exit 1
}
