# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clock edges
set_max_transition -clock_path 60 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the host-forward macros have only a typical view, so they get twice the derate of the cells
set sram_masters [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late -cell_delay 1.10 $sram_masters

# drivers and loads at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# fabric request and response ports
set fabric_inputs [get_ports {fab*_req_valid fab*_req_data fab*_rsp_ready}]
set fabric_outputs [get_ports {fab*_req_ready fab*_rsp_valid fab*_rsp_data}]
set_input_delay {*}$core -max 550 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 550 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# last-level cache ports
set cache_inputs [get_ports {llc*_req_ready llc*_ret_valid llc*_ret_data}]
set cache_outputs [get_ports {llc*_req_valid llc*_req_data}]
set_input_delay {*}$core -max 400 $cache_inputs
set_input_delay {*}$core -min 0 $cache_inputs
set_output_delay {*}$core -max 400 $cache_outputs
set_output_delay {*}$core -min 0 $cache_outputs

# link layer channels
set link_inputs [get_ports {d2h_req_credit h2d_rsp_valid h2d_rsp_data}]
set link_outputs [get_ports {d2h_req_valid d2h_req_data}]
set_input_delay {*}$core -max 350 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 350 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# ahb-lite target; hresetn is the bus reset, released in step with hclk, and resets the bus interface directly
set ahb_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata ahb_hresp}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan chains, the last of them on hclk
set hclk_chain [expr {[llength [get_ports scan_in*]] - 1}]
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
    lappend clk_scan_inputs "scan_in\[$chain\]"
    lappend clk_scan_outputs "scan_out\[$chain\]"
}
set clk_scan_inputs [get_ports $clk_scan_inputs]
set clk_scan_outputs [get_ports $clk_scan_outputs]
set hclk_scan_inputs [get_ports "scan_in\[$hclk_chain\]"]
set hclk_scan_outputs [get_ports "scan_out\[$hclk_chain\]"]
set scan_budget [expr {0.2 * $clk_period}]
set_input_delay {*}$core -max $scan_budget $clk_scan_inputs
set_input_delay {*}$core -min 0 $clk_scan_inputs
set_output_delay {*}$core -max $scan_budget $clk_scan_outputs
set_output_delay {*}$core -min 0 $clk_scan_outputs
set hclk_scan_budget [expr {0.2 * $hclk_period}]
set_input_delay {*}$fabric -max $hclk_scan_budget $hclk_scan_inputs
set_input_delay {*}$fabric -min 0 $hclk_scan_inputs
set_output_delay {*}$fabric -max $hclk_scan_budget $hclk_scan_outputs
set_output_delay {*}$fabric -min 0 $hclk_scan_outputs

# the core reset is asynchronous and enters only its synchronizer, so it is bounded instead of timed to a clock;
# the input delay only gives the synchronizer's first stage a clocked start point
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]

# a reset that is sampled by a synchronizer has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# every crossing bit has its own synchronizer and the data lead their toggle by a source cycle, so half a clk period keeps them ahead
set_max_delay -ignore_clock_latency 500 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 500 -from [get_clocks hclk] -to [get_clocks clk]

# hold between the asynchronous clocks has no meaning, because the synchronizers take any arrival
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
