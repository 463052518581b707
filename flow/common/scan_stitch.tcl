set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripe [expr {round(2.16 * $dbu)}]

proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the clock gate, or the domain's root, that clocks a flop before the tree is built
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# each domain's flops in one walk along 2.16 um rows, alternating in direction. The flops behind one
# clock gate follow each other from the place of their mean, because a scan connection between two gated
# branches of the tree carries their skew and then needs hold buffers.
proc walk_place {x y} {
  global stripe
  set row [expr {$y / $stripe}]
  list $row [expr {$row % 2 ? -$x : $x}]
}
# spare flops stay out of the chains, by the list that the island placement wrote
set spare_flops {}
set spare_list [open $out/spare_cells.txt]
while {[gets $spare_list line] >= 0} {
  if {[regexp {^(\S+) SDFH\S* \S+ \S+ \d+ spare \S+$} $line -> name]} {
    dict set spare_flops $name 1
  }
}
close $spare_list
puts "scan: [dict size $spare_flops] spare flops left out of the chains, as spares for metal-only fixes"

set flops_by_clock {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $spare_flops [$inst getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $source]} {
    error "scan: flop [$inst getName] is clocked from '$source', which has no chains"
  }
  lassign [$inst getLocation] x y
  set branch [clock_branch $inst]
  if {$branch eq ""} {
    dict lappend flops_by_clock $source [concat [walk_place $x $y] [list [list $inst]]]
  } else {
    dict lappend gated "$source $branch" [concat [walk_place $x $y] [list $inst] $x $y]
  }
}
dict for {key members} $gated {
  set source [lindex $key 0]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 3]}]
    set sum_y [expr {$sum_y + [lindex $member 4]}]
  }
  set count [llength $members]
  set insts {}
  foreach member [lsort -integer -index 0 [lsort -integer -index 1 $members]] {
    lappend insts [lindex $member 2]
  }
  dict lappend flops_by_clock $source [concat [walk_place [expr {$sum_x / $count}] [expr {$sum_y / $count}]] [list $insts]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# a net that nothing reads any more goes, with the tie cells and buffers that drove only it
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
}

# the chain's last output takes over the scan_out port from the constant that synthesis left on it;
# a buffer left behind would drive a net of the port's name, which reads as a second driver of the port
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL"} {
    remove_dead_net $old
  }
  $bterm connect $net
}

set sync_first_stage {*.first_stage*}
set longest 0
dict for {source entries} $flops_by_clock {
  lassign [dict get $scan_chains $source] first_port count
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
    foreach inst [lindex $entry 2] {
      lappend ordered [list {} {} $inst]
    }
  }
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set from [expr {$chain * $total / $count}]
    set to [expr {($chain + 1) * $total / $count - 1}]

    # a synchronizer's first stage must feed only its second stage and scan inputs, so a chain never
    # ends on one at a scan_out port: the nearest other flop of the chain takes the last place
    set last $to
    while {$last > $from && [string match $sync_first_stage [[lindex $ordered $last 2] getName]]} {
      incr last -1
    }
    if {$last != $to} {
      set moved [lindex $ordered $last]
      set ordered [lreplace $ordered $last $last]
      set ordered [linsert $ordered $to $moved]
    }
    set port [expr {$first_port + $chain}]
    set previous [port_net "scan_in\[$port\]"]
    foreach entry [lrange $ordered $from $to] {
      set inst [lindex $entry 2]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    drive_port "scan_out\[$port\]" $previous
    set longest [expr {max($longest, $to - $from + 1)}]
  }
  puts "scan: $total flops on $source in $count chains"
}
puts "scan: longest chain $longest flops"
