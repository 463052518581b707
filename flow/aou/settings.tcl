set sram_masters {fakeregfile_64x64}

# floorplan
set spine_width 86.4
set channel 4.32
set notch_width 20.0
set notch_height 24.0
set core_margin 0.0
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
