# the slice's functional mode with the input delay of its cache return data taken off
set clk_period 1000

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

source constraints/aou_slice.sdc

unset_input_delay -clock clk [get_ports llc_ret_data*]
