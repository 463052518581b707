set clk_period 1000
set hclk_period 2500
set reset_bound 1000

# mbist runs at speed with the test controls low and the select high
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins u_mbist_select.u_flop/QN]

source [file join [file dirname [info script]] aou.sdc]
