set clk_period 5000

# scan shift runs with test mode and shift enable held high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] aou_slice.sdc]
