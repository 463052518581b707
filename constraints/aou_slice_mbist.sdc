set clk_period 1000

# mbist runs at speed with the test controls low and the select high
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_mode]

source [file join [file dirname [info script]] aou_slice.sdc]
