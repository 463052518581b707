source [file join [file dirname [info script]] .. .. flow common setup.tcl]
source [file join [file dirname [info script]] .. .. flow common checks.tcl]

foreach input [list $out/final.odb $out/final.spef $::env(SDC)] {
  if {![file isfile $input]} {
    error "hand-off constraints: $input is missing"
  }
}

# the port delays take their reference pin while the constraints are read, so the parasitics come first
read_db $out/final.odb
read_spef $out/final.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# mean arrival of each clock at its registers, for the record
set means {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set means $name [mean_clock_arrival $name]
  puts [format "hand-off constraints: %s mean arrival %.3f ps, corner %s" $name [dict get $means $name] $corner]
}

set output $::env(OUTPUT)
file mkdir [file dirname $output]
write_sdc -digits 6 $output

# registers behind clock gates
set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
set gated {}
set held {}
if {[llength $gates]} {
  foreach pin [get_fanout -from [get_pins -of_objects $gates -filter "direction == output"] -flat -endpoints_only \
    -trace_arcs all] {
    dict set gated [get_full_name $pin] 1
  }
  set held_gates [lmap gate $gates {
    if {[sta::pin_sim_logic_value [get_pins [get_full_name $gate]/SE]] ne "1"} continue
    set gate
  }]
  if {[llength $held_gates]} {
    foreach pin [get_fanout -from [get_pins -of_objects $held_gates -filter "direction == output"] -flat \
      -endpoints_only -trace_arcs all] {
      dict set held [get_full_name $pin] 1
    }
  }
}

# clock arrival at a register pin, midway between early and late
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

# The kit's ICG views pass the rising clock edge only by a default arc, which OpenSTA drops once the condition
# (ENA) + (!ENA * SE) of another arc holds, as it does with SE at 1. A clean read then gives a register behind such a
# gate no edge, so port delays that count from one count instead from the register nearest the mean that no clock gate
# feeds. Their figures stay those of the constraints.
set channel [open $output]
set text [read $channel]
close $channel
set replaced {}
foreach {whole clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  if {![dict exists $held $pin] || [dict exists $replaced $pin]} {
    continue
  }
  set mean [dict get $means $clock]
  set ranked {}
  foreach register [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$register instance]
    set name [get_full_name $register]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]] || [dict exists $gated $name]} {
      continue
    }
    set time [arrival $name]
    if {$time ne ""} {
      lappend ranked [list [expr {abs($time - $mean)}] $name $time]
    }
  }
  if {![llength $ranked]} {
    error "hand-off constraints: every register of $clock is behind a clock gate, and $pin gets no rising edge in a clean read"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] distance new time
  dict set replaced $pin $new
  puts [format "hand-off constraints: %s reference pin %s is behind a clock gate with SE held at 1, so the port delays count from %s at %.3f ps, off the mean by %.3f ps, corner %s" \
    $clock $pin $new $time [expr {$time - $mean}] $corner]
}
if {[dict size $replaced]} {
  set pairs {}
  dict for {pin new} $replaced {
    lappend pairs "-reference_pin \[get_pins {$pin}\]" "-reference_pin \[get_pins {$new}\]"
  }
  set channel [open $output w]
  puts -nonewline $channel [string map $pairs $text]
  close $channel
}
