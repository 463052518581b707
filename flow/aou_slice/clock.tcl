source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common clock.tcl]
source [file join [file dirname [info script]] .. common decaps.tcl]

read_db $out/place.odb
read_scenes
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

prepare_for_tree

# clk enters on the spine edge, at the end nearest the top's centre
buffer_clock_port clk $clock_port_buffer
detailed_placement

# one tree for the registers, the clock gates and the clock pins of the five macros, so no separate macro
# tree clocks an SRAM ahead of the registers that feed and read it
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew
keep_spare_flops

repair_after_tree

place_decaps $decap_target_pf
check_placement -verbose

save_stage clock
