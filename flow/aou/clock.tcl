source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common checks.tcl]
source [file join [file dirname [info script]] .. common clock.tcl]
source [file join [file dirname [info script]] .. common decaps.tcl]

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
keep_spare_flops

# the trunk from the north edge down the spine to the root
repeat_root_wire clk $clock_port_buffer $clock_root_wire
repeat_root_wire hclk $clock_port_buffer $clock_root_wire

# the tree counts each slice clock pin's insertion from the slice view's late clock-tree path, so the
# slices' registers came out 15 ps (fast) to 23 ps (slow) ahead of the top's, and flat timing counts the
# port budgets from a mean that lay that much early; one more buffer ahead of each slice clock pin takes
# that back
foreach {copy side row orientation} $slice_places {
  set_dont_touch [insert_buffer -buffer_cell $slice_clock_buffer -load_pins [get_pins $copy/clk] \
    -buffer_name ${copy}_clock_delay -net_name ${copy}_clk]
}
detailed_placement

repair_after_tree

place_decaps $decap_target_pf
check_placement -verbose

save_stage clock
