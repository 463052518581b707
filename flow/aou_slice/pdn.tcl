source [file join [file dirname [info script]] .. common setup.tcl]

load_stage scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps, supply pins on M6 for the top's via stacks
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 pairs every 2.7 um, twice as dense as M6, because at 5.4 um the static drop at the target store
# reached 1.16% against the slice's share of 1.0%
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the macros' M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage pdn
