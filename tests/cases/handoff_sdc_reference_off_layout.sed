# counts the minimum input delay of bias_wr_page[0] from a register that the slice does not contain
# error: pin 'u_hazard.entry_spare[0]$_DFF_P_/CLK' not found
/set_input_delay .* -min .*\[get_ports {bias_wr_page\[0\]}\]/s/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {u_hazard.entry_spare[0]$_DFF_P_\/CLK}]/
