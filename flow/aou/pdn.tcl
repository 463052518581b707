source [file join [file dirname [info script]] .. common setup.tcl]

load_stage scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps in the spine, an M8 and M9 mesh over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $mesh_layers end]
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# the spine's current climbs from M5 straps every 2.7 um to M8 straps every 5.4 um; the drop at the
# host-forward macros was 6.8% with 0.12 um M5 straps every 5.4 um and M8 every 21.6 um, and 2.5% with those
# straps every 2.7 and 10.8 um, against the top's share of 2.0%
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
# straps over 1 um wide need 1 um of space beside a long run of the other net
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 4.0
# without the boundary setting the M9 straps end 9 nm beyond the die's north and south edges, outside the
# unit's abstract
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# wider cut pitches keep the stacked V6 to V8 cuts apart as the deck asks; four rows keep the stack's M6
# pads under the deck's largest M6 width of 0.64 um, which a pad as tall as an M8 strap breaks
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: M7 straps over each slice join its M6 supply pins to the M8 mesh; the V6 cut pitch
# keeps the cuts 45 nm apart, which pdngen's default arrays do not
define_pdn_grid -name slices -macro -cells aou_slice -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.2 -pitch 5.4 -offset 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

# host-forward macros: M4 supply bars meet the M5 straps
define_pdn_grid -name sram -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
