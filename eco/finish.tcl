source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] .. flow common checks.tcl]
source [file join [file dirname [info script]] .. flow common eco.tcl]

read_db $out/eco_repair.odb
set ::clock_tree_built 1
read_scenes
source $platform/setRC.tcl
finish_level
