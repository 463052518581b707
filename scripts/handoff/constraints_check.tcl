set level $::env(LEVEL)
set sdc $::env(SDC)
set reference $::env(REFERENCE)
set corner $::env(CORNER)
set tolerance $::env(TOLERANCE)
set failures {}

foreach input [concat $::env(LIBERTY) [list $::env(NETLIST) $::env(SPEF) $sdc $reference]] {
  if {![file isfile $input]} {
    puts "FAIL $input is missing"
    exit 1
  }
}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# whole commands of a file, with the line each starts on
proc commands {text} {
  set found {}
  set command ""
  set number 0
  foreach line [split $text \n] {
    incr number
    if {$command eq ""} {
      set start $number
    }
    append command $line \n
    if {[info complete $command] && ![regexp {\\\n$} $command]} {
      set command [string trim $command]
      if {$command ne "" && ![string match #* $command]} {
        lappend found $start $command
      }
      set command ""
    }
  }
  return $found
}

# plain SDC only: no outside file, no variable, and no command beyond these
set sdc_commands {
  current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
  set_logic_zero set_logic_one set_disable_timing set_timing_derate set_max_transition set_max_capacitance
  set_max_fanout set_driving_cell set_input_transition set_load
}
set object_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs all_clocks}

set text [read_text $sdc]
if {[string first /opt/signoff $text] >= 0} {
  fail "$sdc names /opt/signoff"
}
foreach {line command} [commands $text] {
  set name [lindex [regexp -inline {^\S+} $command] 0]
  if {$name ni $sdc_commands} {
    fail "$sdc line $line: $name is no plain SDC command"
    continue
  }
  set bare $command
  while {[regsub -all {\{[^{}]*\}} $bare {} bare]} {}
  if {[string first \$ $bare] >= 0} {
    fail "$sdc line $line: a Tcl variable"
  }
  foreach {whole inner} [regexp -all -inline {\[(\S+)} $bare] {
    if {$inner ni $object_commands} {
      fail "$sdc line $line: \[$inner is no object query"
    }
  }
}

# a file that is not plain SDC is not read, so that nothing outside it runs
if {[llength $failures]} {
  puts "$sdc: FAIL, [llength $failures] faults"
  exit 1
}

# clean read on the final netlist
foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  fail "read_sdc stopped: $message"
}
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
foreach warning $warnings {
  fail "read_sdc: $warning"
}
puts "$sdc read with [llength $warnings] warnings and errors"

# port delays of a file as {direction port clock edge side transition} -> {value reference pin}, and the periods
proc port_delays {file} {
  set reader [interp create -safe]
  foreach kind {ports pins clocks cells nets lib_cells lib_pins} {
    $reader eval [list proc get_$kind {args} {return [lindex $args end]}]
  }
  $reader eval {
    set delays {}
    set periods {}
    proc unknown {args} {}
    proc create_clock {args} {
      global periods
      dict set periods [lindex $args [expr {[lsearch $args -name] + 1}]] [lindex $args [expr {[lsearch $args -period] + 1}]]
    }
    proc record {direction arguments} {
      global delays
      set clock ""
      set edge rise
      set reference ""
      set sides {min max}
      set transitions {rise fall}
      set values {}
      for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        switch -- $word {
          -clock {set clock [lindex $arguments [incr at]]}
          -reference_pin {set reference [lindex $arguments [incr at]]}
          -clock_fall {set edge fall}
          -min {set sides min}
          -max {set sides max}
          -rise {set transitions rise}
          -fall {set transitions fall}
          -add_delay - -source_latency_included - -network_latency_included {}
          default {lappend values $word}
        }
      }
      lassign $values value ports
      foreach port $ports {
        foreach side $sides {
          foreach transition $transitions {
            dict set delays [list $direction $port $clock $edge $side $transition] [list $value $reference]
          }
        }
      }
    }
    proc set_input_delay {args} {record input $args}
    proc set_output_delay {args} {record output $args}
  }
  $reader eval [read_text $file]
  set result [list [$reader eval {set delays}] [$reader eval {set periods}]]
  interp delete $reader
  return $result
}

# the figures must be those that sign-off read, whatever its time unit
lassign [port_delays $sdc] written written_periods
lassign [port_delays $reference] signed signed_periods
set clock [lindex [dict keys $written_periods] 0]
if {![dict exists $signed_periods $clock]} {
  fail "$reference has no clock $clock"
  exit 1
}
set scale [expr {[dict get $written_periods $clock] / [dict get $signed_periods $clock]}]
set pairs {}
set equal 0
dict for {key entry} $written {
  lassign $entry value pin
  if {![dict exists $signed $key]} {
    fail "[join $key] is not in $reference"
    continue
  }
  lassign [dict get $signed $key] signed_value signed_pin
  if {abs($value - $signed_value * $scale) > 1e-3} {
    fail "[join $key]: $value here, [expr {$signed_value * $scale}] in sign-off"
  } elseif {$pin ne $signed_pin} {
    dict set pairs [list [lindex $key 2] $pin $signed_pin] 1
  } else {
    incr equal
  }
}
dict for {key entry} $signed {
  if {![dict exists $written $key]} {
    fail "[join $key] is missing, sign-off has it"
  }
}
puts "[dict size $written] port delays, [dict size $signed] in sign-off, $equal with the same figure and reference pin"

# clock arrival at a pin, midway between early and late, as the reference pin stands for it
proc arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return ""
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  set missing 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [[[$pin instance] liberty_cell] name]
    if {![string match *_ASAP7_75t_* $cell] || [string match ICG* $cell]} {
      continue
    }
    set time [arrival [get_full_name $pin]]
    if {$time eq ""} {
      incr missing
    } else {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [list [expr {$count ? $sum / $count : ""}] $count $missing]
}

# every reference pin must stand for the mean arrival of its clock in this session; sign-off's own pin is measured
# beside it
sta::worst_slack_cmd max
set written_pins {}
dict for {key entry} $written {
  if {[lindex $entry 1] ne ""} {
    dict set written_pins [lindex $key 2] [lindex $entry 1] 1
  }
}
dict for {clock pins} $written_pins {
  lassign [mean_arrival $clock] mean count missing
  if {$missing} {
    puts "$clock at $corner: $missing of [expr {$count + $missing}] registers get no rising edge in this session and are left out of the mean"
  }
  foreach pin [dict keys $pins] {
    set here [arrival $pin]
    if {$here eq "" || $mean eq ""} {
      fail "$clock: the reference pin $pin gets no rising edge of $clock in this session"
      continue
    }
    puts [format "%s at %s: mean arrival %.3f ps, reference pin %s %.3f ps, off the mean by %.3f ps" \
      $clock $corner $mean $pin $here [expr {$here - $mean}]]
    if {$tolerance ne "" && abs($here - $mean) > $tolerance} {
      fail "$clock: the reference pin is [format %.3f [expr {abs($here - $mean)}]] ps off the mean, more than $tolerance ps"
    }
  }
}
dict for {key unused} $pairs {
  lassign $key clock pin signed_pin
  set here [arrival $pin]
  set there [arrival $signed_pin]
  if {$there eq ""} {
    puts "$clock at $corner: sign-off's reference pin $signed_pin gets no rising edge in this session"
    continue
  }
  if {$here eq ""} {
    continue
  }
  puts [format "%s at %s: sign-off's reference pin %s %.3f ps, the written one less it %.3f ps" \
    $clock $corner $signed_pin $there [expr {$here - $there}]]
}

if {[llength $failures]} {
  puts "$sdc: FAIL, [llength $failures] faults"
  exit 1
}
puts "$sdc: PASS"
