source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_db $out/route.odb
set ::clock_tree_built 1
read_scenes
source $platform/setRC.tcl

# every gap in the rows gets a plain filler; decap cells added after routing could break spacing to the wires
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_supplies

# the extraction below drops the router's patches, so the database and DEF are written first
save_stage final
write_verilog $out/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef

report_clock_skew
report_clock_skew -hold
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $out/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $out/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
