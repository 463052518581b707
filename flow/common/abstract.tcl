source [file join [file dirname [info script]] setup.tcl]

# one corner a session, from constraints without the driving cell, so that no view carries
# the slow clock-to-output or the clock port's driver
read_db $out/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $out/final.spef

write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
