source [file join [file dirname [info script]] .. flow common setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $level

# registers whose next state the patch changes, by their rtl names
set changed_registers {u_ahb_regs.state u_ahb_regs.ahb_hreadyout u_ahb_regs.ahb_hresp u_ahb_regs.ahb_hrdata}

proc register_name {inst} {
  regsub {\$.*$} [$inst getName] {} name
  return $name
}

# flops, latches, clock gates, macros, the slices and the cells that the rtl places by name end a cone
proc ends_cone {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
    || ![regexp {^_[0-9]+_$} [$inst getName]]}]
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {($direction eq "out") == [$iterm isOutputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  error "cone: net [$net getName] has no driver"
}

# fan-in cone of each changed register, back to flops, macros and ports
set block [ord::get_db_block]
set cells {}
set leaves {}
set registers {}
set pending {}
foreach inst [$block getInsts] {
  regsub {\\?\[[0-9]+\\?\]$} [register_name $inst] {} bus
  if {[ends_cone $inst] && $bus in $changed_registers} {
    set data [[$inst findITerm D] getNet]
    lappend registers [list [register_name $inst] [$data getName]]
    lappend pending $data
  }
}
set seen {}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  lassign [net_driver $net] kind driver
  if {$kind eq "port"} {
    dict set leaves [$net getName] [list port [$driver getName]]
    continue
  }
  set inst [$driver getInst]
  if {[ends_cone $inst]} {
    dict set leaves [$net getName] [list cell [register_name $inst] [[$driver getMTerm] getName]]
    continue
  }
  set pins {}
  foreach iterm [concat [signal_iterms $inst in] [signal_iterms $inst out]] {
    lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    if {![$iterm isOutputSignal]} {
      lappend pending [$iterm getNet]
    }
  }
  lappend cells [list [$inst getName] [[$inst getMaster] getName] $pins]
}

# the cone as Tcl data for the edit on the routed database
set channel [open $::env(CONE_OUT) w]
puts $channel "set cone_registers [list $registers]"
puts $channel "set cone_cells [list $cells]"
puts $channel "set cone_leaves [list $leaves]"
close $channel
puts "cone: [llength $registers] registers, [llength $cells] cells, [dict size $leaves] leaf nets"
