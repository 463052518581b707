set report [open $::env(REPORT) w]

# outline: the abstract read back on the technology alone
if {$::env(VIEW) eq "outline"} {
  read_lef $::env(TECH)
  read_lef $::env(ABSTRACT)
  set master [[ord::get_db] findMaster $::env(MASTER)]
  if {$master eq "NULL"} {
    error "unit views: $::env(ABSTRACT) holds no macro $::env(MASTER)"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts $report "master [$master getName] [$master getType] [$master getWidth] [$master getHeight] $dbu"
  puts $report "pins [llength [$master getMTerms]]"
  set areas {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict incr areas $layer [expr {wide([$box getDX]) * [$box getDY]}]
  }
  dict for {layer area} $areas {
    puts $report "obstruction $layer $area"
  }
  close $report
  exit
}

# port budgets: the unit's constraints resolved by the timer, and the ports of each group
source [file join [file dirname [info script]] .. .. flow common setup.tcl]
read_verilog $::env(NETLIST)
link_design $level
set_cmd_units -time ps -capacitance fF
read_sdc $::env(SDC)
read_spef $::env(SPEF)
write_sdc -digits 4 $::env(RESOLVED)

# a port with no timed path (an unused input or a constant output) has an infinite slack; the slew is
# the one that the constraints' driving cell gives at the port
foreach group $::env(PORT_GROUPS) {
  foreach direction {inputs outputs} {
    if {![info exists ::${group}_$direction]} {
      error "unit views: the constraints define no ${group}_$direction"
    }
    foreach port [set ::${group}_$direction] {
      set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
      puts $report "$group [get_property $port direction] [get_full_name $port] [get_property $port slack_max] $slew"
    }
  }
}
close $report
