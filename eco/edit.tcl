source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] .. flow common checks.tcl]
source [file join [file dirname [info script]] .. flow common eco.tcl]
source [file join [file dirname [info script]] eco.tcl]

read_db $::env(START_ODB)
set ::clock_tree_built 1
read_scenes
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_spef $::env(START_SPEF)
report_scene_slacks
source $::env(CONE)

set block [ord::get_db_block]
set db [ord::get_db]
set before [cell_census]
global_route -start_incremental

proc cell_name {inst} {
  regsub {\$.*$} [$inst getName] {} name
  return $name
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

# loads of a net, ports included
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# cells by their rtl or synthesis name, flops without the suffix that synthesis gives their kind
set by_name {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set by_name [cell_name $inst] $inst
  }
}

# logic: the old fan-in cone of each changed register is cut off at its data pin, the patched cone is built
# from the leaf nets of the routed database, and what no longer drives anything is removed
set touched {}
set old_cone {}
foreach entry $cone_registers {
  lassign $entry register data
  set data_pin [[dict get $by_name $register] findITerm D]
  set pending [list [$data_pin getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    dict set touched [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [is_sequential $inst] || [string first . [$inst getName]] >= 0} {
        continue
      }
      if {![dict exists $old_cone [$inst getName]]} {
        dict set old_cone [$inst getName] $inst
        foreach input [signal_iterms $inst in] {
          lappend pending [$input getNet]
        }
      }
    }
  }
  $data_pin disconnect
}

# a leaf is an existing net: a register or named cell output, or a port behind its own buffer
set nets {}
dict for {name leaf} $cone_leaves {
  lassign $leaf kind object pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $object] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[lindex [signal_iterms [[lindex $loads 0] getInst] out] 0] getNet]
    }
  } else {
    set output [[dict get $by_name $object] findITerm $pin]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco1_[string map {. _ \\ {} [ _ ] {}} $object]_$pin]
      $output connect $net
    }
  }
  dict set nets $name $net
}

set added 0
foreach entry $cone_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] eco1[string trim $name _]]
  foreach {pin net_name} $pins {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block eco1_net[string trim $net_name _]]
    }
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
  incr added
}
foreach entry $cone_registers {
  lassign $entry register data
  [[dict get $by_name $register] findITerm D] connect [dict get $nets $data]
}
dict for {name net} $nets {
  dict set touched [$net getName] 1
}

set removed {}
set swept 1
while {$swept} {
  set swept 0
  dict for {name inst} $old_cone {
    set dead 1
    foreach output [signal_iterms $inst out] {
      if {[load_count [$output getNet]] > 0} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    set input_nets [lmap iterm [signal_iterms $inst in] {$iterm getNet}]
    odb::dbInst_destroy $inst
    dict unset old_cone $name
    lappend removed $name
    set swept 1
    foreach input_net $input_nets {
      if {[llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
        dict unset touched [$input_net getName]
        odb::dbNet_destroy $input_net
      }
    }
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco: logic of [llength $cone_registers] registers, $added cells added, [llength $removed] removed"
set channel [open $out/eco_removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel
save_stage eco_logic

# placement: each new cell starts at the mean of the placed cells that it connects to
set new_cells [lmap entry $cone_cells {$block findInst eco1[string trim [lindex $entry 0] _]}]
set unplaced $new_cells
while {[llength $unplaced] > 0} {
  set left {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [concat [signal_iterms $inst in] [signal_iterms $inst out]] {
      foreach other [[$iterm getNet] getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getPlacementStatus] ni {NONE UNPLACED}} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend left $inst
      continue
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $unplaced]} {
    error "eco: [llength $left] new cells connect to no placed cell"
  }
  set unplaced $left
}

legalize_new_cells $new_cells
save_stage eco_place

# global routing of every net that the edit touched
unroute_nets [dict keys $touched]
global_route -end_incremental
report_changes $before [cell_census]
save_stage eco_groute
