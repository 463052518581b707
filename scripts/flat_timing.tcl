source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] .. flow common checks.tcl]

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "flat timing: $path is missing or empty"
  }
}

# extraction of one level at this corner, as the flow's final stage extracts it
if {[info exists ::env(ODB)]} {
  require_file $::env(ODB)
  read_db $::env(ODB)
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SPEF_OUT)
  exit 0
}

# the constraints set a variable of the same name, so the settings' list of SRAM masters is kept apart
set macro_masters $sram_masters
set start_time [clock seconds]
set mode $::env(MODE)
set top $::env(TOP)
set block [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : ""}]
foreach name {TOP_NETLIST TOP_SPEF SDC} {
  require_file $::env($name)
}
if {$block ne ""} {
  require_file $::env(BLOCK_NETLIST)
  require_file $::env(BLOCK_SPEF)
}

# fillers, taps and decaps have no timing view, so each netlist is linked from a copy without them
proc read_timing_netlist {netlist name} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set dropped {}
  foreach kind {FILLER TAPCELL DECAP} {
    dict set dropped $kind [regsub -all -line "^ *$kind\\w* \\S+ \\(\\);\n" $text {} text]
  }
  set copy [file join $::out $name.v]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  puts "flat timing: left out of $netlist: [dict get $dropped FILLER] fillers, [dict get $dropped TAPCELL] taps,\
    [dict get $dropped DECAP] decaps"
  read_verilog $copy
}

# netlists of both levels
if {$block ne ""} {
  read_timing_netlist $::env(BLOCK_NETLIST) $block
}
read_timing_netlist $::env(TOP_NETLIST) $top
if {![link_design -no_black_boxes $top]} {
  error "flat timing: $top does not link, a cell has no timing view"
}

set copies {}
if {$block ne ""} {
  set copies [lsort [lmap cell [get_cells -quiet -filter "ref_name == $block" *] { get_full_name $cell }]]
  if {[llength $copies] == 0} {
    error "flat timing: $top holds no instance of $block"
  }
  puts "flat timing: copies of $block: $copies"
}

proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach copy $::copies {
    read_spef -path $copy $::env(BLOCK_SPEF)
  }
}

# parasitics, constraints and propagated clocks
read_parasitics
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# the top's constraints derate only its own SRAM master by 10%, and the slice's constraints give the same to
# every macro of the slice, because all of them have only a typical view
foreach master $macro_masters {
  set macro_cells [get_lib_cells */$master]
  if {[llength $macro_cells] == 0} {
    error "flat timing: no timing view of $master"
  }
  set_timing_derate -early -cell_delay 0.90 $macro_cells
  set_timing_derate -late -cell_delay 1.10 $macro_cells
}

# the output loads of the constraints are timed only once the parasitics are read again
read_parasitics

# every driver with a load must carry parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
        $annotation -> unannotated listed partial]} {
  error "flat timing: unparsed annotation report:\n$annotation"
}
set bare {}
foreach name [string trim $listed] {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
puts "flat timing: $unannotated drivers without parasitics, [llength $bare] of them with loads, $partial in part"
if {[llength $bare] > 0 || $partial > 0} {
  error "flat timing: drivers without parasitics: [lrange $bare 0 19]"
}

proc side {name} {
  set first [lindex [split $name /] 0]
  if {$first in $::copies} {
    return $first
  }
  return top
}

if {[info exists load_only]} {
  return
}

proc worst_slack {delay} {
  with_output_to_variable text { report_worst_slack -$delay -digits 4 }
  if {![regexp "worst slack $delay (\\S+)" $text -> slack] || ![string is double -strict $slack]} {
    error "flat timing: unparsed worst slack: $text"
  }
  return $slack
}

# setup at the slow corner, hold at both
set kinds [expr {$corner eq "slow" ? {setup max hold min} : {hold min}}]
set verdict PASS
set line "$mode $corner:"

foreach {kind delay} $kinds {
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "flat timing: no $kind paths in $mode at $corner"
  }

  # each endpoint's worst path, by the level where it starts and ends
  set groups {}
  foreach end $ends {
    set from [get_property $end startpoint]
    set to [get_property $end endpoint]
    set slack [get_property $end slack]
    set from_side [side [get_full_name $from]]
    set to_side [side [get_full_name $to]]
    set group [expr {$from_side eq $to_side ? $from_side : "$from_side to $to_side"}]
    if {![dict exists $groups $group]} {
      dict set groups $group [dict create endpoints 0 violating 0 worst $slack tns 0.0 paths {}]
    }
    dict set groups $group endpoints [expr {[dict get $groups $group endpoints] + 1}]
    if {$slack < 0} {
      dict set groups $group violating [expr {[dict get $groups $group violating] + 1}]
      dict set groups $group tns [expr {[dict get $groups $group tns] + $slack}]
    }
    set paths [dict get $groups $group paths]
    if {[llength $paths] < 10} {
      dict set groups $group paths [lappend paths [list $slack $from $to]]
    }
  }

  set worst [get_property [lindex $ends 0] slack]
  set reported [worst_slack $delay]
  if {abs($worst - $reported) > 0.01} {
    error "flat timing: the endpoint list gives $worst ps of $kind slack, the report $reported ps"
  }
  set violating 0
  set tns 0.0
  dict for {group figures} $groups {
    incr violating [dict get $figures violating]
    set tns [expr {$tns + [dict get $figures tns]}]
  }

  # table by group
  set channel [open [file join $out ${kind}_groups.rpt] w]
  puts $channel "$kind slack in $mode at the $corner corner, flat, each endpoint's worst path (ps)\n"
  puts $channel [format "%-28s %10s %10s %10s %12s" group endpoints violating worst TNS]
  foreach group [lsort [dict keys $groups]] {
    set figures [dict get $groups $group]
    puts $channel [format "%-28s %10d %10d %10.2f %12.2f" $group [dict get $figures endpoints] \
      [dict get $figures violating] [dict get $figures worst] [dict get $figures tns]]
  }
  puts $channel [format "%-28s %10d %10d %10.2f %12.2f" all [llength $ends] $violating $worst $tns]
  close $channel

  # ten worst paths of each group, listed and then in full
  set channel [open [file join $out ${kind}_paths.rpt] w]
  foreach group [lsort [dict keys $groups]] {
    puts $channel "\n$group"
    foreach path [dict get $groups $group paths] {
      lassign $path slack from to
      puts $channel [format "  %10.2f  %s  ->  %s" $slack [get_full_name $from] [get_full_name $to]]
    }
  }
  close $channel
  file delete [file join $out ${kind}_paths_full.rpt]
  foreach group [lsort [dict keys $groups]] {
    foreach path [dict get $groups $group paths] {
      lassign $path slack from to
      report_checks -path_delay $delay -from $from -to $to -format full_clock_expanded \
        -fields {slew capacitance} -digits 2 >> [file join $out ${kind}_paths_full.rpt]
    }
  }

  puts "flat timing: $kind in $mode at $corner: worst [format %.2f $worst] ps, TNS [format %.2f $tns] ps, $violating violating endpoints"
  if {$kind eq "setup"} {
    append line [format " setup %.2f ps, TNS %.2f ps, %d violating;" $worst $tns $violating]
  } else {
    append line [format " hold %.2f ps, %d violating;" $worst $violating]
  }
  if {$worst < 0} {
    set verdict FAIL
  }
}

append line " [expr {[clock seconds] - $start_time}] s $verdict"
set channel [open [file join $out line.txt] w]
puts $channel $line
close $channel
puts "flat timing: $line"
if {$verdict ne "PASS"} {
  exit 1
}
