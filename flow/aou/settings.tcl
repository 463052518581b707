set sram_masters {fakeregfile_64x64}

# floorplan
# the east copies stand 24 nm and the north copies 72 nm short of the die's edges, so that every copy
# has its M4 and M6 pins on the tracks (slice 113.184 x 106.920)
set spine_width 86.376
set channel 4.248
set notch_width 20.0
set notch_height 24.0
set core_margin 0.0
set pin_edge_margin 1.08
set macro_halo 1.08
set d2h_register_room 10.0
set hold_band 5.0
set tap_distance 25
set slice_places {
  u_slice_nw west north N
  u_slice_sw west south FS
  u_slice_ne east north FN
  u_slice_se east south S
}

# pins, every second track; the north and south edges take vertical layers, the notch's sides horizontal ones
set pin_track_step 2
set notch_pin_setback 0.096
set vertical_pin_layers {M5 M7}
set horizontal_pin_layers {M4 M6}
set north_groups {
  fabric0 {fab0_*}
  fabric1 {fab1_*}
  control {clk rst_n hclk hresetn ahb_* test_mode scan_en scan_in* scan_out*}
  fabric2 {fab2_*}
  fabric3 {fab3_*}
}
set west_leg_groups {cache0 {llc0_*} cache1 {llc1_*}}
set east_leg_groups {cache2 {llc2_*} cache3 {llc3_*}}

# scan chains by clock port: first scan_in bit and count
set scan_chains {clk {80 44} hclk {124 1}}
set scan_chain_limit 400

# power grid
set mesh_layers {M8 M9}

# placement
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set placement_density 0.5
# spare cells: share of the synthesized cells, the band kept clear around pins, the farthest that a row
# site may lie from an island, and clocks other than clk that take the flops of islands near their port
set spare_share 0.015
set spare_pin_keepout 5.0
set spare_reach 30.0
set spare_clock_reach {hclk 30.0}

# clock tree and repair
set port_buffer BUFx3_ASAP7_75t_SL
set case_pins {test_mode scan_en u_mbist_select.u_flop/QN}
set clock_wire_layer M5
set clock_max_skew 25
set clock_max_slew 50
set clock_port_buffer BUFx16f_ASAP7_75t_R
set clock_root_wire 50
set slice_clock_buffer BUFx4f_ASAP7_75t_R
# flat timing counts the port budgets from the mean over both levels, which lies about 2 ps from the
# top's own at the fast corner, so the top's hold repair keeps 5 ps where the slice keeps 3
set hold_margin 5
set eco_hold_margin 5

# decap capacitance, derived in the floorplan document from the clock network's charge per cycle
set decap_target_pf 243

# finish
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
