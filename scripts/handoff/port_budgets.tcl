source [file join [file dirname [info script]] .. .. flow common setup.tcl]

foreach input [list $::env(NETLIST) $::env(SDC)] {
  if {![file isfile $input]} {
    error "port budgets: $input is missing"
  }
}

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

# every port with its direction, then the constraints as the timer holds them, one port a line
set query $::env(QUERY)
file mkdir [file dirname $query]
set ports [open $query.ports w]
foreach port [get_ports *] {
  puts $ports "[get_full_name $port] [get_property $port direction]"
}
close $ports
write_sdc $query
