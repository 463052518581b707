# the slice's functional clock and case analysis, with no clock-path slew limit
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

create_clock -name clk -period 1000 [get_ports clk]
set_max_transition 320 [current_design]
