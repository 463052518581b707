source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common clock.tcl]

read_db $out/place.odb
read_scenes
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

prepare_for_tree

# both clocks enter at the north edge of the spine
buffer_clock_port clk $clock_port_buffer
buffer_clock_port hclk $clock_port_buffer
detailed_placement

# clk runs down the spine to the top's registers, the three host-forward macros and the clk pins of the
# four slice copies near the centre. Each slice pin is a sink whose insertion delay the slice's timing view
# gives, so the tree reaches it earlier by that delay. hclk reaches only the AHB-Lite block.
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew

# the trunk from the north edge down the spine to the root
repeat_root_wire clk $clock_port_buffer $clock_root_wire
repeat_root_wire hclk $clock_port_buffer $clock_root_wire

repair_after_tree
save_stage clock
