set load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# the slice budgets allow this much skew between a register of the top and one of the slice
set skew_limit 30.0

proc statistics {values} {
  set sum [tcl::mathop::+ 0.0 {*}$values]
  list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

proc instance_of {pin_name} {
  string range $pin_name 0 [expr {[string last / $pin_name] - 1}]
}

# {pin {early late}} at the register and macro clock pins of a clock's rising edge
proc sink_arrivals {clock} {
  if {[llength [all_registers -fall_clock $clock -clock_pins]] > 0} {
    error "clock levels: registers on the falling edge of $clock are not measured"
  }
  set found {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "clock levels: no clock arrival at [get_full_name $pin]"
    }
    dict set found [get_full_name $pin] [list $early $late]
  }
  if {[dict size $found] == 0} {
    error "clock levels: $clock reaches no register"
  }
  return $found
}

proc midway {arrival} {
  expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}
}

set report [open [file join $out clock_levels.rpt] w]
puts $report "Clock arrival in $mode at the $corner corner, flat, propagated (ps)."
puts $report "Each pin's arrival is taken midway between its early and late arrival.\n"

# arrival at every sink of clk, by level
set sinks [sink_arrivals clk]
set clock_pins {}
set by_group {}
dict for {pin arrival} $sinks {
  set instance [instance_of $pin]
  dict lappend clock_pins $instance $pin
  set group [side $pin]
  if {[get_property [get_cells $instance] ref_name] in $macro_masters} {
    set group "$group macros"
  }
  dict lappend by_group $group [midway $arrival]
  dict lappend early_by_group $group [lindex $arrival 0]
  dict lappend late_by_group $group [lindex $arrival 1]
}
foreach group [concat top $copies] {
  if {![dict exists $by_group $group]} {
    error "clock levels: no clk sink in $group"
  }
}

puts $report "clk sinks"
puts $report [format "%-22s %7s %8s %8s %8s %8s %8s" group pins min mean max "early" "late"]
foreach group [lsort [dict keys $by_group]] {
  lassign [statistics [dict get $by_group $group]] count low mean high
  set early [tcl::mathfunc::min {*}[dict get $early_by_group $group]]
  set late [tcl::mathfunc::max {*}[dict get $late_by_group $group]]
  puts $report [format "%-22s %7d %8.1f %8.1f %8.1f %8.1f %8.1f" $group $count $low $mean $high $early $late]
}
puts $report "early is the least early arrival and late the greatest late one\n"

# port budgets count from the mean arrival at the registers, which flat covers both levels
set flat_registers {}
dict for {group values} $by_group {
  if {![string match "* macros" $group]} {
    lappend flat_registers {*}$values
  }
}
set flat_mean [lindex [statistics $flat_registers] 2]
set top_mean [lindex [statistics [dict get $by_group top]] 2]
puts $report [format "mean arrival at the clk registers: %.1f over both levels, %.1f over the top's alone\n" $flat_mean $top_mean]

# the top's tree up to each slice, and the slice's own tree below its pin
puts $report "slice clock pins"
puts $report [format "%-14s %12s %12s %12s" copy "pin" "sinks mean" "insertion"]
foreach copy $copies {
  set entry {}
  foreach pin [get_pins -of_objects [get_nets $copy/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend entry [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
  }
  if {[llength $entry] == 0} {
    error "clock levels: no cell behind $copy/clk"
  }
  set pin_arrival [tcl::mathfunc::min {*}$entry]
  set mean [lindex [statistics [dict get $by_group $copy]] 2]
  puts $report [format "%-14s %12.1f %12.1f %12.1f" $copy $pin_arrival $mean [expr {$mean - $pin_arrival}]]
}
puts $report "pin is the arrival at the first cell behind the slice's clk pin\n"

# skew across each slice boundary, from the pairs of registers that a pin joins
proc clock_pins_of {pins} {
  set found {}
  foreach pin $pins {
    set instance [instance_of [get_full_name $pin]]
    if {[dict exists $::clock_pins $instance]} {
      lappend found {*}[dict get $::clock_pins $instance]
    }
  }
  lsort -unique $found
}

set verdict PASS
set worst_skew 0.0
puts $report "skew across the slice boundaries (capture minus launch)"
puts $report [format "%-14s %-9s %6s %8s %8s %9s %9s %9s %9s" copy direction pins launch capture "min" "max" "top mean" "slice mean"]
foreach copy $copies {
  foreach direction {input output} {
    set launch_all {}
    set capture_all {}
    set pairs 0
    set pin_count 0
    set low ""
    set high ""
    foreach pin [get_pins $copy/*] {
      if {[get_property $pin direction] ne $direction} {
        continue
      }
      set endpoints [get_fanout -from $pin -endpoints_only -trace_arcs enabled]
      if {[llength $endpoints] == 0 || [get_property [lindex $endpoints 0] is_register_clock]} {
        continue
      }
      set launch {}
      foreach start [get_fanin -to $pin -startpoints_only -trace_arcs enabled] {
        if {[dict exists $sinks [get_full_name $start]]} {
          lappend launch [get_full_name $start]
        }
      }
      set capture [clock_pins_of $endpoints]
      if {[llength $launch] == 0 || [llength $capture] == 0} {
        continue
      }
      incr pin_count
      lappend launch_all {*}$launch
      lappend capture_all {*}$capture
      foreach from $launch {
        set from_time [midway [dict get $sinks $from]]
        foreach to $capture {
          set skew [expr {[midway [dict get $sinks $to]] - $from_time}]
          incr pairs
          if {$low eq "" || $skew < [lindex $low 0]} {
            set low [list $skew $from $to]
          }
          if {$high eq "" || $skew > [lindex $high 0]} {
            set high [list $skew $from $to]
          }
        }
      }
    }
    if {$pairs == 0} {
      error "clock levels: no register pair across the $direction pins of $copy"
    }
    set launch_all [lsort -unique $launch_all]
    set capture_all [lsort -unique $capture_all]
    set top_side [expr {$direction eq "input" ? $launch_all : $capture_all}]
    set slice_side [expr {$direction eq "input" ? $capture_all : $launch_all}]
    set top_side_mean [lindex [statistics [lmap pin $top_side { midway [dict get $sinks $pin] }]] 2]
    set slice_side_mean [lindex [statistics [lmap pin $slice_side { midway [dict get $sinks $pin] }]] 2]
    puts $report [format "%-14s %-9s %6d %8d %8d %9.1f %9.1f %9.1f %9.1f" $copy $direction $pin_count \
      [llength $launch_all] [llength $capture_all] [lindex $low 0] [lindex $high 0] $top_side_mean $slice_side_mean]
    dict set extremes "$copy $direction" [list $low $high]
    foreach bound [list $low $high] {
      if {abs([lindex $bound 0]) > abs($worst_skew)} {
        set worst_skew [lindex $bound 0]
      }
      if {abs([lindex $bound 0]) > $skew_limit} {
        set verdict FAIL
      }
    }
  }
}
puts $report "launch and capture count registers, min and max are over every pair joined through a pin\n"
puts $report "pairs at the extremes"
dict for {key bounds} $extremes {
  foreach bound $bounds {
    lassign $bound skew from to
    puts $report [format "  %-22s %7.1f  %s  ->  %s" $key $skew $from $to]
  }
}

# the top's hclk tree alone
set hclk_sinks [sink_arrivals hclk]
lassign [statistics [lmap arrival [dict values $hclk_sinks] { midway $arrival }]] count low mean high
puts $report "\nhclk sinks"
puts $report [format "%-22s %7d %8.1f %8.1f %8.1f   spread %.1f" top $count $low $mean $high [expr {$high - $low}]]
foreach pin [dict keys $hclk_sinks] {
  if {[side $pin] ne "top"} {
    error "clock levels: hclk reaches $pin inside a slice"
  }
}

# the timer's own skew report, for comparison only
with_output_to_variable timer_skew { report_clock_skew -clocks [get_clocks {clk hclk}] -digits 1 }
puts $report "\ntimer's clock skew report, which counts every register pair and uncertainty\n$timer_skew"
close $report

set line [format "clocks %s: boundary skew %.1f ps (limit %.1f); %s" $corner $worst_skew $skew_limit $verdict]
set channel [open [file join $out line.txt] w]
puts $channel $line
close $channel
puts "clock levels: $line"
if {$verdict ne "PASS"} {
  exit 1
}
