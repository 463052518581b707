set clk_period 1000

# functional mode holds the test controls and the mbist select low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] aou_slice.sdc]
