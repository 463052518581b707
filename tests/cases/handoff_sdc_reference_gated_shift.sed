# holds scan_en at 1 as shift does and counts every port delay from a register behind a clock gate
# error: the reference pin u_egress.read_queue_after[0]$_DFF_P_/CLK gets no rising edge of clk in this session
s/^set_case_analysis 0 \[get_ports {scan_en}\]/set_case_analysis 1 [get_ports {scan_en}]/
s/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {u_egress.read_queue_after[0]$_DFF_P_\/CLK}]/
