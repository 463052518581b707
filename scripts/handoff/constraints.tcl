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
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts [format "hand-off constraints: %s mean arrival %.3f ps, corner %s" $name [mean_clock_arrival $name] $corner]
}

set output $::env(OUTPUT)
file mkdir [file dirname $output]
write_sdc -digits 6 $output
