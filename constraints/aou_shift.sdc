set clk_period 5000
set hclk_period 5000

# in test mode the reset passes its synchronizer and fans out to every register, so it gets a longer bound
set reset_bound 2500

# scan shift runs with test mode and shift enable held high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] aou.sdc]
