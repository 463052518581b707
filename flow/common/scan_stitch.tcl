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

# each domain's flops in one walk along 2.16 um rows, alternating in direction
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chains $source]} {
    error "scan: flop [$inst getName] is clocked from '$source', which has no chains"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $stripe}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend flops_by_clock $source [list $row $key $inst]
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

set longest 0
dict for {source entries} $flops_by_clock {
  lassign [dict get $scan_chains $source] first_port count
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set from [expr {$chain * $total / $count}]
    set to [expr {($chain + 1) * $total / $count - 1}]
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
