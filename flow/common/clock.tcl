source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $out/place.odb
read_scenes
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# one buffer at each switching port
buffer_ports
buffer_bare_inputs

# repair passes over nets that case analysis holds constant, yet sign-off holds them to the slew limit too,
# so the test controls and the mbist select are repaired once with their case analysis lifted
set held [get_ports -quiet $case_pins]
if {[llength $held] < [llength $case_pins]} {
  set held [concat $held [get_pins -quiet $case_pins]]
}
foreach {mode sdc} $::env(MODES) {
  set_mode $mode
  unset_case_analysis $held
}
repair_design
read_scenes
detailed_placement

# register tree, macros included, with bounded skew
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew

# port budgets follow the tree's mean arrival
set ::clock_tree_built 1
read_scenes
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
buffer_bare_inputs
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $out/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $out/cts_hold.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

save_stage cts
