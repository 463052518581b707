set sram_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}

# floorplan
set target_utilization 0.54
set utilization_tolerance 0.005
set core_width 108.864
set core_height 102.6
set core_margin 2.16
set macro_halo 1.08
set issue_channel 18.0
set hold_band 5.0
set tap_distance 25

# pins on the spine edge, from the end nearest the die's centre; each group gets a stretch in um
set pin_edge right
set pin_layers {M4 M6}
set pin_track_step 2
set pin_groups {
  clock   2.2  3.2  {clk rst_n}
  cache   3.2  15.2 {llc_req_valid llc_req_data* llc_req_credit llc_ret_valid llc_ret_data*}
  request 15.2 27.2 {req_valid req_data* req_credit}
  reply   27.2 33.7 {rsp_valid rsp_data* rsp_credit}
  host    33.7 45.7 {host_valid host_data* host_stage_credit host_credit}
  control 45.7 60.0 {window_base* bias_wr_* init_start init_done idle bist_*}
  test    60.0 75.0 {test_mode scan_en scan_in* scan_out*}
}

# scan chains by clock port: first scan_in bit and count
set scan_chains {clk {0 20}}
set scan_chain_limit 400

# power grid
set supply_pin_layer M6

# placement
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set placement_density 0.62
# spare cells: share of the synthesized cells, the band kept clear around pins, the farthest that a row
# site may lie from an island, and clocks other than clk that take the flops of islands near their port
set spare_share 0.015
set spare_pin_keepout 5.0
set spare_reach 24.0
set spare_clock_reach {}

# clock tree and repair
set port_buffer BUFx3_ASAP7_75t_SL
set case_pins {test_mode scan_en bist_mode}
set clock_wire_layer M5
set clock_max_skew 25
set clock_max_slew 50
set clock_port_buffer BUFx16f_ASAP7_75t_R
set hold_margin 3
set eco_hold_margin 3

# decap capacitance, derived in the floorplan document from the clock network's charge per cycle
set decap_target_pf 163

# finish
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
