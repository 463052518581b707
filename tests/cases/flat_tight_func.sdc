# functional constraints with clk at 700 ps, which the layout was never built for
set clk_period 700
set hclk_period 2500
set reset_bound 700

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_mbist_select.u_flop/QN]

source constraints/aou.sdc
