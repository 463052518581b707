# clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clock edges
set_max_transition -clock_path 60 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have only a typical view, so they get twice the derate of the cells
set sram_masters [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late -cell_delay 1.10 $sram_masters

# drivers and loads at the spine edge
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]

# every pin faces a register of the top across the spine, so one budget serves all
set input_budget 300
set output_budget 300

# crossbar and response steering
set crossbar_inputs [get_ports {req_valid req_data rsp_credit}]
set crossbar_outputs [get_ports {req_credit rsp_valid rsp_data}]

# host forward
set host_inputs [get_ports {host_stage_credit host_credit}]
set host_outputs [get_ports {host_valid host_data}]

# cache port
set cache_inputs [get_ports {llc_req_credit llc_ret_valid llc_ret_data}]
set cache_outputs [get_ports {llc_req_valid llc_req_data}]

# control from the register block and the mbist sequencer
set control_inputs [get_ports {rst_n window_base bias_wr_valid bias_wr_page bias_wr_value init_start bist_mode bist_start}]
set control_outputs [get_ports {bias_wr_done init_done idle bist_done bist_fail}]

# scan chains
set scan_inputs [get_ports scan_in]
set scan_outputs [get_ports scan_out]

set spine_inputs [concat $crossbar_inputs $host_inputs $cache_inputs $control_inputs $scan_inputs]
set spine_outputs [concat $crossbar_outputs $host_outputs $cache_outputs $control_outputs $scan_outputs]
set_input_delay {*}$spine -max $input_budget $spine_inputs
set_input_delay {*}$spine -min 0 $spine_inputs
set_output_delay {*}$spine -max $output_budget $spine_outputs
set_output_delay {*}$spine -min 0 $spine_outputs
