source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# every plain flop but the reset synchronizers' becomes its scan twin
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[regexp {sync_(meta|stable|delay|reset_n|open)} $name]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_flop
  }
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  # each flop shifts its own output until the chains are stitched after placement
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan: $swapped flops swapped, $kept reset synchronizer flops kept"

save_stage scan
